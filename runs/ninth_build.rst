Ninth build of both levels
==========================

The ninth build is the first with the repairs after the global route as a
stage of their own (``flow/route_repair.tcl``, commit ``b5c522f``), between
the top's global and detailed route. A first attempt ran the new stage and
the detailed route on the eighth build's global-route database; its
detailed route was killed twice, once by the kernel for want of memory
beside a sign-off run (at 10% of its first iteration, 19.8 GB) and once
when the machine was replaced, which also lost the build folder. The build
was then made again by ``make -j2 top`` from an empty build folder, on the
flow of ``b5c522f``: both levels from synthesis, the slice first. Its
top's detailed route and final stage are on the flow of ``bfa25fe``, which
starts the detailed route from the global route again (below). Slow
corner SS 0.63 V 100 C, fast corner FF, thread counts as the Makefile pins
them.

Rebuild, synthesis to global route
----------------------------------

On this machine the slice took 35 minutes from synthesis to its views
(eighth build 87 minutes), with the same figures: setup -15.3 ps before its
ECO and +15.1 ps after it, hold +3.2 ps, no routing violation. A whole
``signoff run signoff/mle_slice.toml --record -j 4`` on it passed again
(SIGNOFF PASS, 27 checks, 15 minutes) and wrote the same 13 figures to
``runs/signoff.csv``.

The top's synthesis (30,574 cells with the eight slices), placement
(+7.8 ps) and clock tree (setup -14.6 ps, TNS -241.9 ps, hold +9.5 ps after
12,242 hold buffers) gave the eighth build's figures. The global route did
not, from a clock-tree database with the same figures and an unchanged
script (``flow/global_route.tcl`` and the top's routing settings are as in
``34112bd``)::

    global route (8 threads, 36 min)   eighth build       ninth build
    overflow                           917                1,252 (1,241 on M6)
    setup WNS / TNS                    -616.4 / -141,397.3 ps   -661.7 / -120,616.1 ps
    hold WNS                           -108.0 ps          -71.1 ps

The global router at eight threads therefore does not repeat across
machines, as the fifth and sixth builds had already suggested on one
machine. Whether the clock-tree databases were byte for byte the same was
not checked, since the eighth build's folder was lost.

Repairs after the global route
------------------------------

The stage reads the global route's database, takes the routes back from the
guides with an empty incremental pass, writes the route's parasitics as
SPEF and reads them back for each corner. Nets that a repair changes are
then estimated from placement and the rest keep the route's parasitics.
It repairs design rules and hold with the scan enable free and setup in
functional operation, as after the tree. Only new and resized cells are
legalized; the others are locked. Each net that the repairs changed, and
each net still over a slew or capacitance limit after them, gets route
guides of its own: one over the box of its pins, grown by one global-route
cell, on every layer its kind of net may use, and one on M1 over each pin.
No global route runs after the repairs, since the installed router's
incremental pass stopped with GRT-0183 on such repairs and a full route
lost their gain (run record *Eighth build of both levels*).

On the ninth build's global route the stage took 5 minutes at eight
threads (its log ``6_1_repair.log``)::

    step                           setup WNS    setup TNS       hold       slew/cap violators
    route parasitics, read back    -645.1 ps    -112,698.1 ps   -71.9 ps   3,438
    repair_design                  -501.1 ps    -85,312.4 ps    -75.0 ps   886
    repair_timing -setup           +5.2 ps      0.0 ps          -75.0 ps   720
    repair_timing -hold, legalized -24.6 ps     -32.7 ps        +10.0 ps   720

``repair_design`` inserted 1,666 buffers on 2,510 nets; setup repair
removed 177 buffers, swapped 626 cells to a faster threshold voltage,
sized 36 up, inserted 3 buffers and cloned 1; hold repair inserted 1,822
buffers. In all 3,492 cells are new, 713 resized and 102 moved by the
legalizer (60,485 held in place), and 8,824 nets got 79,356 guides, 388 of
them unchanged nets still over a limit and 51 of them clock nets (whose
flip-flops changed threshold voltage). Hold repair and the legalization
cost 29.8 ps of setup.
The 720 slew violators left are on nets whose global route is much longer
than their pins' box: the design repair estimates a changed net from
placement and sees no miss there. Those nets are the ones that get guides
over their pins' box, so that the detailed router may take the short way.

The first attempt's run of the stage on the eighth build's global route
took 8 minutes, with the same steps: -601.1, -551.4, +5.1 and -10.0 ps of
setup, hold +10.0 ps at the end, 791 violators left, 4,457 new cells and
9,728 nets guided. Three runs of it there gave the same figures.

The first run of the stage stopped on its own check: 267 of the violators
that the timing report names were not found in the database, whose names
keep a flattened name's brackets escaped. The lookup now tries the escaped
name as well, and the check still fails the stage if a name is not found.

The same script, run on the slice's eighth global route as a probe, changed
34 nets (17 hold buffers), and the detailed router read its guides without
an error; that probe was stopped in the router's first iteration to free
the machine, so its violations were not counted.

Detailed route after the repairs
--------------------------------

The detailed route from the repaired database did not converge, with
either form of guides for the changed nets. Each run was stopped in the
router's first iteration. The counts are the router's own progress lines,
at twelve threads, on the same global route (``6_route.log`` of each run)::

    detailed route's first iteration      10%       20%       30%       50%
    from the global route alone            2,971     6,461     7,720    12,176
    repaired, box guides (b5c522f)        57,692   107,251   182,351   231,176
    repaired, tree guides (not kept)     120,403   773,988   932,640

The box guides are the stage as committed: each changed net keeps its old
guides and gets one guide over its pins' box, grown by one cell, on every
layer from M2 to M7. The tree guides were tried next, on the reasoning that
the track assigner lays a wire along each row of a box guide: each changed
net lost its old guides and got, like a global route, a minimum spanning
tree over its pins' cells with each edge an L of one-cell stripes (M2 and
M3 up to 16 cells, M4 and M5 up to 60, M6 and M7 beyond), a stack of via
guides at each pin's cell, and the same via-layer marks as the global
router's guides; cells swapped to another threshold voltage in place were
held and their nets kept their guides (7,568 nets guided, 108,628 guides,
155 of 12,499 edges over a slice). That made the route worse, not better,
and used 39 GB, so it was stopped at 30% and is not kept in the flow.

What was read, without finding the cause: the 59,072 nets that the repairs
did not change have the global route's guides byte for byte (compared in
the two databases); the router found access for every pin (no pin without
an access point in either run); the number of guides it read is about the
same (952,079 from the global route alone, 1,027,407 and 948,510 after the
repairs), and so are the wires of its track assignment. What the repaired
runs have in common is the 3,492 new cells and their legalization, and the
guides of the changed nets; which of them costs the route was not found.

The detailed route of the top therefore starts again from the global route
alone (``Makefile``), as in the eighth build, and the repair stage is built
only on its own (``make top-repair``) until the cause is found.

Detailed route and final stage
------------------------------

The detailed route from the global route alone (the last row's first
line in the table above) ran at twelve threads to the end of its first
iteration, where the top's settings stop it, in 38 minutes (25.1 GB peak),
with 23,991 violations (eighth build 23,500)::

    Viol/Layer       M2     M3     M4     M5     M6     M7
    Short           283    126    753    622  1,868  1,026
    eolKeepOut    1,944    180  1,202    642    313     69
    Recheck       2,513  2,062  1,300  1,031    895    247
    Metal Spacing   177    649    671    382    755    488

plus 2,467 cut-spacing violations on V3 to V6, 800 end-of-line
violations on M2 to M7, 405 shorts on vias and 121 violations on M1. It ran in a folder of its
own, beside the stopped runs; its database was then put in the build
folder and the final stage run by ``make -o build/mle_top/6_route.odb
top``, which takes it as it is. Its inputs were the same as ``make``'s
detailed route on the present Makefile: the same global-route database,
the same script and twelve threads.

The final stage, with parasitics extracted at SS and FF (``7_final.log``,
``6_final_paths.rpt``, ``6_final_hold.rpt``, ``6_final_electrical.rpt``)::

    final stage                  eighth build      ninth build
    setup WNS (SS)               -584.6 ps         -601.8 ps (1,073 endpoints)
    setup TNS                    -129,113.7 ps     -116,503.6 ps
    setup WNS (FF)                                 -121.9 ps (4 endpoints)
    hold WNS                     -179.3 ps         -110.2 ps at FF (418 endpoints),
                                                   -32.1 ps at SS (32)
    slew violators               (4,014 with cap)  3,582 (worst 1,061.6 ps against 320 ps)
    capacitance violators                          26 (worst 54.1 fF against 23.0 fF)
    setup skew on clk            527.9 ps          491.4 ps
    setup skew on ring_clk       854.8 ps          793.1 ps

The worst setup paths run, as in the eighth build, from the near station's
result merge (``u_near_station.u_res_merge.read_side[2]_reg``) to
``near_res_data[76]``, ``[86]`` and ``[98]``. The worst hold path is the
scan hop ``slice_ring_rst_n[3]_reg`` to ``slice_ring_rst_n[4]_reg``,
which the eighth build's sign-off run also named. The GDS is 504.5 MB.
The layout picture ``runs/mle_top_final.png`` is of this database.


Timing ECO on the top (probe)
-----------------------------

The slice's ECO (``flow/eco.tcl``: threshold-voltage swaps on the routed
database, no shape changed) was run as a probe on the ninth build's routed
top, in the detailed route's own folder, at four threads, beside the final
stage. Its setup passes, cell by cell along each failing path, gave::

    setup pass    endpoints under 15 ps    swaps kept
    1             1,213                    3,921
    2             331                      704
    3             166                      32
    4             149                      7
    5             145                      0

Its hold part, which takes cells on a failing fast-corner hold path one
threshold voltage slower, then went at about 30 seconds an endpoint: in 35
minutes it had worked through 72 of more than 418 endpoints, 20 of them
still negative after it, and it was stopped, so the probe wrote no database
and no figures after the swaps. The worst setup paths, at -601.8 ps, are far
beyond what a swap gains, and so stay among the 145. The top's flow has no
ECO stage; the setup part alone would be worth a stage once the route
converges.

Sign-off checks on the ninth build's top (in part)
--------------------------------------------------

``signoff run signoff/mle_top.toml --only slack,electrical,clocks -j 3
--out build/signoff/top9`` was run on the ninth build's final database,
beside the ECO probe. Slack and electrical ended after 31 minutes, both
open (their failures are on the pending list), and clocks after 47
minutes::

    slack         setup SS -601.9 ps (1,005 of 29,113 endpoints, 114.1 ns in all),
                  TT -303.5 ps (51), FF -121.9 ps (4), all from
                  u_near_station.u_res_merge.read_side[2]_reg to near_res_data[76]_reg;
                  hold FF -110.2 ps (418 of 29,132, 7.6 ns in all) and TT -51.2 ps
                  (152) on the scan hop slice_ring_rst_n[3]_reg to
                  slice_ring_rst_n[4]_reg/SI, SS -32.1 ps (31) on the near station's
                  command merge scan hop entry[172] to entry[260]; the same in
                  the shift mode; 21 of 30 items pass
    electrical    slew 3,582 pins at SS, 2,324 at TT, 1,986 at FF (worst _32923_/A1,
                  1.062 ns against 0.32 ns at SS); capacitance 26 pins at each
                  corner (worst _32015_/Y, 54.0 fF against 23.0 fF); 1 of 13 items pass
    clocks        port skew on clk at SS 92.8 ps against 58.8 ps (553 of 1,310 port
                  registers over; earliest u_hub_ev.g_skid.spare_data[34]_reg at
                  870.4 ps against a mean of 963.2 ps), at TT 69.3 ps (48 over);
                  clock slew at TT 405.5 ps against 60 ps at ring_o_data[11]_reg/CLK
                  (89 of 12,032 pins), in both modes; 12 of 16 items pass

The slice is timed by its Liberty views, not flat. Nothing was recorded in
``runs/signoff.csv``, since a run with ``--only`` records nothing.
