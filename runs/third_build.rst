Third build of both levels
==========================

This record holds the top's first routed database, taken from the third
build's global route (run record *Second build of both levels*) with the
detailed route stopped after its first iteration, the sign-off and flat
timing read from it, the probes that set the next build, and that build
(the slice's third, the top's fourth). Slow corner SS 0.63 V 100 C, fast
corner FF; thread counts as the Makefile pins them.

Top routed to its first iteration
---------------------------------

A probe ran the committed detailed-route stage on the third build's global
route (``build/mle_top/6_1_global.odb``, commit ``caaa257``) with
``-droute_end_iter 0``, then the committed final stage and GDS merge on its
result. Its first iteration repeated the third build's exactly (22,760
violations, 71 minutes at twelve threads, 24.4 GB at its peak). Read from
the router's report in 50 um squares, the violations lie under the hub's
densest cells, where the spine's buses pass over them::

    x (um)     y (um)     violations
    150-200    200-250    2,845
     50-100    200-250    2,243
    100-150    200-250    2,120
     50-100    150-200    1,068
    150-200    150-200      954
    rest of the die        13,530

    M2 10,327   M3 4,320   M4 3,545   M5 1,190   M6 1,186   M7 263
    2,454 of them name VDD or VSS

Those squares hold the most placed cell area of the top, at the placement
density of 0.45: the densest 20 um square is 45% full, with 15.7 pins a
square um and 362 hold buffers. Filler placement put 4,337,691 cells in the
empty rows of the spine and the hub, and the database grew to 1.18 GB.

Final stage (extraction, both corners in one session)::

    setup WNS -189.3 ps, TNS -117,260.5 ps     hold WNS -112.6 ps
    929 slew violators (no repair after global route in that build)
    design area 164,562 um2, 29%

The layout picture is ``runs/mle_top_probe_route.png``.

Sign-off on the routed top
--------------------------

``signoff run`` on a copy of the top's configuration pointed at the probe's
database and GDS, and at copies of the slice's second-build views, GDS and
netlist, taken before the slice was built again. The first whole run
(three cores) was stopped by the kernel's out-of-memory handler after 1 h
10 min (its process held 16.8 GB beside a 15 GB slice route); a second run
(two cores) took the layout and timing checks alone, without DRC and LVS::

    PASS  size, design, structure, coverage, bench, gatesim, crossings
    PASS  placement, grid, macros, power, parasitics, corners
    FAIL  equiv        16 of 5,024 slice inputs differ (the slices' scan_in)
    FAIL  rtl          722 registers differ, 197 RTL registers without a partner
    FAIL  electrical   926 pins over 320 ps of slew at SS (worst 657 ps), 1 over its capacitance limit
    FAIL  slack        setup -189.3 ps at SS (1,302 endpoints), hold -112.6 ps at SS and -98.1 ps at FF (2,879 endpoints)
    PASS  constrained, sdc, exceptions
    FAIL  clocks       port skew 117.9 ps at SS against 58.8 ps (227 of 1,310 port registers); clock slew 166 ps at TT against 60 ps (98 pins)
    FAIL  ir           VSS 4.673% against 2.5% (32.7 mV at wire38254, 831.2 um, 145.8 um); VDD passes

The worst setup path is inside the hub (``u_cmd_merge.consumed[1]_reg`` to
``u_issue_queue.entry[1688]_reg``); the worst hold paths are scan hops into
``cmd_data`` registers, timed in both modes. The port registers furthest
from the mean clock arrival are the hub's ``head_data`` registers behind
their clock gates. The VSS bumps of the south leg stop at y 139.7 um
(VDD at 164.7 um), 84 feed points against VDD's 102; whether that or the
top's own strap pitch sets the VSS drop was not looked into. Routing had
not ended when this record was written (three and a half hours into the
run). That database had no repair
after global route. Mutants were not run on it (they judge the RTL, which
CI runs).

Flat timing on the routed top
-----------------------------

``scripts/flat_timing.sh`` read sign-off's netlist and extracted parasitics
of that routed top (``--top-netlist``, ``--top-spef``) and of the slice's
second build, whose sign-off folder had been copied before the slice was
built again. Reports: ``runs/flat_timing_SS.txt`` and
``runs/flat_timing_FF.txt``::

    scope                  SS setup    SS hold    FF setup    FF hold
    whole engine, flat     -328.3      -112.6      +36.9      -98.1
    slice alone             +17.3       +22.7     +127.8       +2.4

    budget overruns (top side of a slice input, 705 ps): SS 3, FF 2
    u_slice3  779 ps   u_slice4  979 ps   u_slice5  1,023 ps   (SS)

The worst paths are the far station's outputs to S3, S4 and S5, long spine
nets that were buffered against the placement's estimate. Flat hold inside
a slice is up to 15.3 ps worse than the slice alone at FF, so six of the
eight copies miss hold by up to 12.9 ps there. The port budgets document
has the table for each slice.

RTL comparison and the hub's credit counters
--------------------------------------------

Sign-off's RTL comparison on the routed top failed on 722 registers (the
header and event data and valids of the stations and the west hub output)
and left 197 RTL registers and 162 netlist registers without a partner.
The equivalence of the final netlist to the synthesized one held, so the
difference came from synthesis. ``hub_in`` declared its eight 3-bit credit
counters as an unpacked array, which Yosys took for a memory, merged its
write ports and widened it by 4 (two 12-bit registers under other names in
each of the four hubs). Every register that the counters steer then lost
its pairing. A side-by-side simulation of the RTL and the synthesized
netlist (random traffic, 2,500 cycles) showed no difference after reset,
so the counters were declared as a packed array (commit ``d8331d6``, the
first RTL change since freeze), which synthesizes to 24 plain flip-flops.
The top's testbench passes on the changed RTL. The comparison has not yet
run on a netlist with the change.

Synthesis also merges the reset tree's duplicate registers (``hub_rst_n``
absorbs the south and west copies, and one station register drives every
station and slice reset). The comparison accepts that. The registered
fan-out that the RTL intends is lost, and this was left as it is.

The equivalence check failed on the slices' 16 scan inputs, which the scan
stitching drives and synthesis ties. They are now held at 0 with
``scan_en`` in the functional comparison, and all six items pass on the
same netlist.

Slice grid
----------

The slice's IR miss (0.553% on VDD and 0.509% on VSS against 0.5%) lay at a
few clock leaf buffers. A probe on the routed slice rebuilt its grid with
pdngen and solved it with OpenROAD's own power estimate (36 mW, default
activity), once with the M5 straps at 5.4 um and once at 2.7 um::

    M5 pitch    VDD worst    VSS worst
    5.4 um      4.71 mV      5.23 mV
    2.7 um      2.51 mV      2.77 mV

Most of the drop is along the M1 and M2 rails between the straps that feed
them, so the M5 straps were made twice as dense as the M6 straps, which
stay the slice's supply pins at 5.4 um (commit ``aef3701``).

Routing settings of the next build
----------------------------------

Three probes on the third build's databases set the top's routing
(commit ``13e0219``), and the settings moved into a file of each level's
own, so that a change to them starts the level at global route:

- Global route on the clock-tree database with M2 and M3 derated by 0.6 and
  0.45 (M7 0, the rest 0.25; two threads, 21 minutes): overflow 3,240
  against 7,704 (M6 3,230, M3 2, M5 6, M7 2), M2 demand 683,478 against
  1,187,221 and M4 1,322,171 against 978,723; setup -282.3 ps and hold
  -92.4 ps with no repair.
- repair_design on the global route (one thread): 14 minutes, 395 buffers
  and 332 resized cells for the 846 slew violations that it found, and 53
  violators left in the check report (665 before), setup
  -259.6 to -254.9 ps and TNS -44.3 to -31.2 ns. The worst path still
  ends at ``u_slice5/app_data[251]`` with 2,031 ps of slew at the pin: a
  slice pin has no transition limit in its timing view.
- The same repair with a 320 ps transition limit on the whole design had
  not printed its first progress line after 64 minutes and was stopped. A
  limit on the slice pins is left for a later build.

The top's detailed route stops after its first iteration in this pass
(``detail_route_end_iteration 0``), so that the top reaches its final
database within a session; it is a time limit, not a closure setting.

Slice, third build
------------------

``make`` from synthesis (its settings file changed when the routing
settings moved out), with M5 straps every 2.7 um. Placement and the clock
tree came out as in the second build (the grid change does not reach
them)::

    stage            setup WNS    hold WNS    other
    placement        +18.3 ps                 9,630 um2, 53%
    clock tree       +14.1 ps     +11.4 ps    7,629 hold buffers; 10,448 um2, 58%
    global route      -27.0 ps     +4.5 ps    overflow 0; 323 more hold buffers; M5 16.5% used (13.9% before)
    detailed route                            11,433 violations after the first iteration, 0 after the seventh; 51 minutes (35 before)
    ECO              -15.3 -> +15.1 ps (SS)   hold at FF +3.2 ps; 16 VT swaps, no shape moved

``signoff run signoff/mle_slice.toml --record`` (three cores): 26 checks
pass, and the static drop is 0.18% on VDD and 0.19% on VSS (1.25 mV and
1.36 mV, against 0.553% and 0.509% with the sparser straps). The ir check
itself failed because its pending row no longer matched a failure; the
row was removed. Setup +13.6 ps and hold +3.2 ps in sign-off, 36.4 mW.

Top, fourth build
-----------------

``make`` from synthesis (the settings file changed, and ``hub_in`` with it)
on the slice's third build::

    stage          setup WNS   hold WNS    other
    synthesis                              30,286 cells (30,298 before the hub change)
    placement      +5.1 ps                 162,450 um2, 28%; 15 slew violators (up to 482 ps); largest legalization move 102.4 um
    clock tree     -128.7 ps   -147.5 ps   before repair; the hold repair stopped with an error

The hold repair after the tree started from -146.5 ps (-116.4 ps in the
third build), inserted 16,946 buffers and stopped at its limit of 30% of
the instances with -87.3 ps left, which OpenROAD raises as an error
(RSZ-0060, "Max buffer count reached"), so ``make`` stopped. The third build
had ended its repair on its own at 13,266 buffers and -79.2 ps. The worst
hold paths run from the top's input ports (``hdr_data``, ``ev_data``),
whose minimum delay of 0 counts from the mean clock arrival, into the hubs'
skid registers, whose clock passes a clock gate and arrives about 100 ps
after the mean at FF. The top has no routed database from ``make`` in this
pass.

A probe of the same clock-tree stage with the repair's limit at 45% (and
its error caught) inserted 23,246 hold buffers and stopped at the same
-87.6 ps, on a scan hop: the near station's ``u_res_merge.entry[553]_reg``
(clock at 640 ps, FF) shifts into ``far_loop_data[7]_reg``, whose clock
comes from the hub region through the far station's loop clock gate and a
chain of long-wire buffers and arrives at 806 ps. Setup after that repair
was -108.5 ps (TNS -5.4 ns), 164,927 um2. The chains are stitched by
location alone, so they hop between clock regions and gated branches; a
clock-aware order, and the far station's clock gates placed with their
registers, are the fixes this points to. Neither was made in this pass.

The clock-tree stage now reports the hold repair's RSZ-0060 and goes on
(commit ``8aa8d6b``), and the top's floorplan stamp hashes the slice's views
rather than the slice's stamp chain. The change to the shared stage reruns
the slice from its clock tree; ``make all`` was started again from that
commit and had not reached the top's detailed route when this record was
written. The slice's rerun repeated its detailed route exactly (11,433
violations after the first iteration, 0 after the seventh), and its four
timing and abstract views came out byte for byte as before, so with the
new stamp a later slice rerun of this kind leaves the top alone.

In the restarted build the top's clock-tree stage reported the limit and
went on (16,946 hold buffers; setup -98.2 ps, hold -87.6 ps, 164,468 um2).
Its global route (eight threads, 38 minutes) left 2,606 of overflow (M6
2,588, M7 12, M5 4, M3 2), and read -479.2 ps of setup and -343.4 ps of
hold before its design-rule repair, against -282.3 ps and -92.4 ps in the
probe of the same settings on the third build's tree. The cause of that
hold figure was not looked into; it is the first thing to read in the
next build. The design-rule repair was running when this record was
written.

A second whole run of the slice's sign-off, with the IR row removed, ended
in SIGNOFF PASS (27 checks, the same figures, ``--record``).

Clock gates and their registers
-------------------------------

A probe on the fourth build's clock-tree database (the 45% hold-repair
probe) measured, for each of the top's 79 clock gates with sinks, the
distance from the gate to the centroid of the registers it clocks::

    clock gate                              registers   gate to centroid   spread
    u_hub_app.g_skid.u_head_icg              272          207.5 um           236.1 um
    u_hub_app.u_steer_icg                    272          198.9 um           202.6 um
    u_hub_ev.g_skid.u_head_icg                48          156.0 um           247.4 um
    u_far_station.u_res_merge entry gates    129-131      119 to 121 um      122 to 123 um
    u_far_station.u_loop_icg                  48           99.2 um           254.6 um
    u_issue_queue entry gates (16)           131-132       48 to 57 um        89 to 98 um

The hubs' skid and steering gates, whose registers set the port skew and
the worst hold paths, sit far from registers that are themselves spread
over 200 um or more. Placing each gate with its registers, or one gate for
each cluster of them, is the clock-side fix that these figures point to.
