Twelfth build of both levels
============================

The twelfth build lays both levels out again on the RTL of ``d2707e0``,
the change after freeze that keeps puts and counter events from
overtaking appends accepted long before them and keeps the head of an
emptied list (*Greenfinch-MLE specification*, RTL freeze). It was made by
make from an empty build folder on a new machine, slow corner SS 0.63 V
100 C, fast corner FF, thread counts as the Makefile pins them. No ECO of
the eleventh build's layout was made for the change, so no ECO script or
patch belongs to it.

Function
--------

Five bench tests written for the change (``late_put_walk``,
``late_put_held``, ``counter_set_walk``, ``trigger_order_held``,
``emptied_list_state``, in the grouped run after ``append_race``) failed on
the frozen RTL, for instance::

    late_put_walk: put 70 idle cycles after the appends gave {slice 1, NO_MATCH, entry 0, ...},
      expected {slice 1, OK, entry 210, ... address 000000002000}
    counter_set_walk: trigger 80 of counter 2:9 (threshold 1012) did not fire after the set to
      1010 and the event of 2
    trigger_order_held: commands of counter 3:9 within 300 cycles of the event: P N, expected P X N

and pass on ``d2707e0``. The first version of the top's change held every
put to a slice while a list append to it sat in the hub, and the workload
run then took 980.5 puts per 1,000 cycles (``BENCH FAIL ... 1961 puts and
2000 events taken in 2000 cycles``). A put may leave with the list append,
since both reach the slice in the same cycle and the slice counts the list
append first, so the hold now covers only list appends that stay in the
hub, and the workload takes 1,000 puts and 1,000 events per 1,000 cycles
again, with put and fire latencies of 12 cycles.

Sign-off's function checks (``--only lock,design,bench,mutants,coverage``)
on ``d2707e0``:

.. list-table::
   :header-rows: 1

   * - level
     - lines, branches
     - mutants caught, all
     - mutants caught, control
   * - slice
     - 98.90%, 98.88%
     - 26 of 30
     - 19 of 20
   * - top
     - 99.20%, 98.98%
     - 28 of 30
     - 18 of 20
   * - top, with ``refusal_pair`` and ``loopback_flood`` (``055b5fd``)
     - not run
     - 29 of 30
     - 20 of 20

The survivors and the tests added for them are in *Mutant survivors*.

Slice
-----

Synthesis gave 31,656 cells (4,214 um2), and the floorplan, which sizes
the core from the netlist, made the core 133.92 by 140.40 um at 52.9%
starting utilization (the second append FIFO adds four 272-bit entries,
of which synthesis keeps the bits that are read). Placement met setup
(+5.6 ps), and the clock tree stage left -5.0 ps and +11.9 ps after 9,685
hold buffers.

The first pass of the slice on the flow of ``d2707e0`` routed clean (0
violations) but missed setup at the end::

    first pass                 global route   ECO before   ECO after (39 swaps)   final stage
    setup WNS (SS)             -16.6 ps       -28.3 ps     -28.6 ps               -35.3 ps (TNS -118.1 ps)
    hold WNS (FF)              +2.5 ps        -4.5 ps      -4.5 ps                +4.2 ps

All five failing endpoints were ``u_ctr.pending_q[...]`` registers on the
synchronous reset from ``rst_n``, through placement buffers that drove 42,
47 and 48 loads each; the last net alone took about 120 ps of wire. The
threshold-voltage ECO could not help, since those buffers were already
SLVT. Two probes of the global route from the same clock-tree database
(three threads each, not committed) capped the fanout that the repair
after global route leaves (``set_max_fanout``)::

    fanout cap       buffers added by repair_design   setup WNS after the global route's repairs
    none (build)     1                                -16.6 ps
    24               544 on 325 nets                  -4.2 ps
    16               1,128 on 518 nets                -3.9 ps

The slice's routing settings now set 16 (``route_max_fanout``, ``5ad79bb``),
and make started the slice again at its global route (-3.9 ps, as in the
probe). The detailed route ended with 0 violations in 45 minutes (18.4 GB
peak at twelve threads). The ECO then found nothing to repair on the
worst endpoint, ``rst_n`` to ``u_ring.error_count[2][3]_reg``: it read
+6.7 ps there, the final stage -14.0 ps, and a whole sign-off run
(stopped once slack and electrical had failed) -4.1 ps, with one pin over
its transition limit (``output3448/A``, 330.9 ps against 320 ps)::

    fail setup/func/SS: -0.004095 ns (at least 0), rst_n to u_ring.error_count[2][3]_reg/D; 1 of 13512 endpoints miss
    fail slew/func/SS: 1 pins over; worst output3448/A 0.3309 ns (at most 0.32)

The endpoint is also reached by a max-delay path from the ring clock, and
``find_timing_paths -to`` returns a path end for each group; the ECO took
the first, the crossing's (+532.7 ps), so it never saw the register path.
It now takes the worst path end of an endpoint, and it swaps the driver of
a pin over its transition limit one VT faster (``1f1e283``)::

    ECO, same routed database     before      after (42 swaps)
    setup WNS (SS), ECO session   +6.6 ps     +15.1 ps
    hold WNS (FF), ECO session    +0.4 ps     +0.4 ps
    output3448/A slew             330.9 ps    within 320 ps (INVx2 R to L)
    final stage setup / hold      -14.0 ps / +10.0 ps before, -5.5 ps / +10.0 ps after

The three sessions differ on this port path. Sign-off's constraints time
the input against a register clock arrival of 306.9 ps at SS, and a session
loaded as the final stage against 316.7 ps. Why the ECO's own session read
+6.7 ps there before the fix was not traced.

Top
---

Synthesis gave 30,945 cells (eleventh build 30,566). make started the top
at 23:15 on the first pass of the slice's views, so its floorplan,
placement and clock tree read those; the slice's fixes rewrote the views
while the top's global route ran (the abstract came out byte for byte the
same size, 151,343 bytes). Placement met setup (+2.1 ps), the floorplan
checks passed on the placed top (channels 11.66 and 10.80 um, legs 1,044.58
and 574.56 um, ratio 1.82, SLVT 4.4%), and the clock tree left +8.2 ps and
+11.0 ps after 13,113 hold buffers.

The global route (eight threads, 20 congestion iterations at most)::

    global route                eleventh build     twelfth build
    overflow                    1,089 (M6 1,082)   0
    setup WNS (SS)              -747.9 ps          -142.5 ps
    setup TNS                   -101,901.3 ps      -5,533.1 ps
    hold WNS                    -81.6 ps           -12.6 ps
    slew/cap violators          3,890              1,604
    wire length                 2,774,785 um       2,524,640 um

It is the first global route of the top without overflow. The worst setup
paths now run from the far station's registers into ``u_slice5``
(``far_app_data[225]_reg`` -142.5 ps, ``far_hdr_data[75]_reg`` -97.0 ps),
the port-budget overrun of the far slices known from earlier builds, and
not through the near station's merges. The inputs differ from the
eleventh build's in the RTL (the top's append hub, every slice's netlist)
and in the slice's outline (133.92 by 140.40 um, about 2.6 by 2.2 um
larger), and no probe has told which of them removed the overflow.

The detailed route from the global route, at twelve threads, stopped after
its first iteration as the top's settings have it, in 91 minutes (25.5 GB
peak), with 25,054 violations (eleventh build 24,944 in 61 minutes)::

    Viol/Layer     M2     M3     M4     M5     M6     M7
    Short          405    178    1,197  642    2,161  582
    Metal Spacing  210    786    1,049  324    969    306
    eolKeepOut     2,505  243    1,887  610    415    57

A global route without overflow therefore does not by itself give a
first iteration with fewer violations; whether the later iterations now
converge was not tried in this build. The final stage, with parasitics
extracted at SS and FF (``7_final.log``, ``6_final_paths.rpt``,
``6_final_electrical.rpt``)::

    final stage                  eleventh build      twelfth build
    setup WNS (SS)               -658.6 ps           -123.3 ps
    setup TNS                    -87,596.4 ps        -7,836.8 ps
    hold WNS                     -119.6 ps           -25.5 ps
    slew/cap violators           4,058               1,836
    setup skew (clk, ring_clk)   615.2, 711.6 ps     501.4, 532.5 ps

The worst setup paths run from the far station's registers into
``u_slice5`` (``far_ev_data[29]_reg`` -123.3 ps), and the worst hold is
``cmd_ready`` into the issue queue (-25.5 ps). No sign-off check, flat
timing or layout picture of the twelfth build's top was made.
