Eighth build of both levels
===========================

Both levels were built by ``make``. The slice ran on the flow of
``7b435f0``; the top's placement and clock tree on ``7b435f0`` and its
global route, detailed route and final stage on ``34112bd``, which differs
from ``7b435f0`` only in the routing stage's SPEF repair option, which the
top does not set. Against the seventh build, synthesis keeps the top's
reset-tree registers apart (``7b435f0``), the top's global route assigns
layers by resistance (``1ae2090``), the clock stage repairs the gate copies'
test enables with ``scan_en`` free (``0660e45``), and the top's M8 and M9
mesh is 12.5 um apart (``98d7a38``). Slow corner SS 0.63 V 100 C, fast
corner FF, thread counts as the Makefile pins them.

Slice
-----

``make slice`` rebuilt the slice from synthesis in 87 minutes. Its abstract
and its three timing views came out byte for byte as the top's floorplan
stamp had them from the seventh build. Setup is +15.1 ps at SS and hold
+3.2 ps at FF after the ECO. Its sign-off was not run again. The routing
stage's script changed after this build (``475fbd0``), so the next ``make``
builds the slice again from its global route.

Top, synthesis to global route
------------------------------

Synthesis gave 30,566 cells. The reset tree keeps its south, west, hub and
slice registers apart; the two stations' registers are still one
(``u_far_station.rst_n_reg``, which now drives the stations only), and so
are ``slice_rst_n[7]`` and ``slice_ring_rst_n[7]`` with their neighbours.
The RTL and equivalence comparisons were not run on this netlist.

::

    stage                         seventh build     eighth build
    placement setup               +24.5 ps          +7.8 ps
    clock tree setup / TNS        -8.6 / -17.3 ps   -14.6 / -241.9 ps
    clock tree hold               +2.7 ps           +9.5 ps
    hold buffers                  12,937            12,242
    global route overflow         637               917
    global route setup WNS        -776.7 ps         -616.4 ps
    global route setup TNS        -364,820.8 ps     -141,397.3 ps
    global route hold WNS         -130.7 ps         -108.0 ps
    slew and cap violators        4,523             3,791

No reset path is among the worst at the global route any more. The worst
paths run from the near station's result merge (``read_side`` and the
captured entries) to ``near_res_data``: the merge's select fans out through
a chain of placement buffers with 22 to 40 loads each, and two of its nets
take 322 and 352 ps of wire delay at the global route, with up to 336 ps of
slew. These are the nets that a repair after the global route would mend;
the top still has none.

Repair after the global route (probes)
--------------------------------------

Probes on the seventh build's global-route database read the route's
parasitics back as SPEF (``estimate_parasitics -global_routing
-spef_file``, then placement estimates, then ``read_spef`` for each corner),
so that the nets a repair changes are estimated from placement and are not
routed again one at a time::

    probe step (three or four threads)       setup WNS    setup TNS       hold     violators
    route parasitics                         -776.7 ps    -364,820.8 ps            4,523
    read back as SPEF                        -772.4 ps    -336,400.2 ps            4,443
    repair_design (75 s, 1,943 buffers)      -563.7 ps    -293,252.0 ps            975
    repair_timing -setup (15 min)            -73.4 ps     -7,132.0 ps     -131.2 ps
    repair_timing -hold (3,303 buffers)      -73.1 ps                     +10.0 ps
    full global route again (4 threads)      -805.3 ps    -432,493.5 ps   -92.4 ps  1,788

The repairs themselves are fast in this mode, but the route that follows
undoes the setup gain. The incremental route, which routes only the changed
nets, stopped every time with GRT-0183 (heap underflow in 3D maze routing):
once on a clock-gate copy's clock net, and, with the clock nets'
non-default rules taken off, on a repair buffer's net at the hub's north
edge under S6. A full global route after the repairs (the last row) lost
what the repairs had gained, since the long nets are routed anew with the
same detours. On the slice the same sequence ran through (setup at the
global route -5.9 ps, hold +8.0 ps, three threads). The top's build
therefore ran without repair after its global route (``34112bd``).

Detailed route and final stage
------------------------------

The detailed route stopped after its first iteration, as the top's
settings ask, after 107 minutes at twelve threads (25.6 GB peak), with
23,500 violations (seventh build 22,421)::

    Viol/Layer       M2     M3     M4     M5     M6     M7
    Short           256    141    751    626  1,772    964
    eolKeepOut    1,821    215  1,204    642    310     58
    Recheck       2,728  2,071  1,252  1,008    770    174
    Metal Spacing   165    695    690    393    755    481

The final stage, with parasitics extracted at SS and FF::

    final stage                  seventh build     eighth build
    setup WNS (SS)               -597.5 ps         -584.6 ps
    setup TNS                    -334,543.0 ps     -129,113.7 ps
    hold WNS                     -102.1 ps         -179.3 ps
    slew and cap violators       4,554             4,014
    setup skew on clk            577.1 ps          527.9 ps
    setup skew on ring_clk       353.8 ps          854.8 ps
    filler cells                 4,314,007         4,309,358

The worst setup path runs from the near station's result merge
(``u_near_station.u_res_merge.read_side[0]_reg``) to ``near_res_data[51]``.
The worst hold path runs from ``u_slice3`` into the far station's command
merge (``u_far_station.u_cmd_merge.entry[852]_reg``); it was not read
further. The GDS is 506.5 MB. No layout picture was made of this database,
so ``runs/mle_top_final.png`` is still the seventh build's. The final stage
ended at 11:53, too late in that session for a sign-off run; the one made
later on a copy of these databases is below.

Sign-off run on the eighth build's top (unfinished)
---------------------------------------------------

A whole ``signoff run signoff/mle_top.toml --record -j 4`` was started on a
copy of the eighth build's databases, after a whole slice run on the
slice's eighth build, which passed again (SIGNOFF PASS, 27 checks, the
same 13 figures in ``runs/signoff.csv``). The top run was stopped after 2 h
16 min, unfinished, for two reasons: its DRC had drawn 135 of 1,175
windows in 88 minutes, about 13 hours in all at that pace, and the run's
own process had grown to 35 GB, so that the ninth build's detailed route
beside it was killed by the kernel for want of memory at 10% of its first
iteration. No report was written and nothing was recorded in
``runs/signoff.csv``. The checks that had ended, from the run's console::

    check        verdict   figures
    lock, size, design, structure, coverage, bench, mutants,
    grid, macros, placement       pass
    equiv        pass      6 of 6 (with scan_en and the slices' scan inputs at 0)
    rtl          pass      6 of 6 on the netlist that keeps the reset tree apart
    gatesim      pass      24 of 24
    antenna      pass      the kit has no antenna rules
    parasitics   pass      3 of 3
    corners      pass      11 of 11
    power        pass      4 of 4 (each slice counted with 36.4 mW)
    slack        fail      setup SS -584.6 ps (1,087 of 29,113 endpoints, 123.4 ns in all),
                           TT -238.4 ps, FF -34.7 ps, from
                           u_near_station.u_res_merge.read_side[0]_reg to near_res_data[51]_reg;
                           hold FF -179.3 ps and SS -103.2 ps (887 and 495 endpoints), the
                           worst a scan hop slice_ring_rst_n[3]_reg to slice_ring_rst_n[4]_reg
                           at FF and u_slice3/cmd_data[66] into the far station's command
                           merge at SS
    electrical   fail      slew at SS 3,987 pins (worst 1.001 ns against 0.32 ns at _31848_/A),
                           capacitance 26 pins (worst 47.2 fF against 23.0 fF)

Equiv, rtl, gatesim, antenna, parasitics, corners and power failed only on
their own pending rows, which sign-off asks to remove when nothing fails
under them; those rows are gone. Drc, routing, ir and lvs had not ended.
Crossings, sdc, constrained, exceptions, clocks and levels were then started
on their own on the same copy (``--only``, two jobs), but the machine was
replaced during that run and its build folder was lost, so they have no
result on this build.
