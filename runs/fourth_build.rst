Fourth build of the top
=======================

This record holds the top's fourth build carried from its clock tree to a
routed database by ``make``, the sign-off read from it, the slice's sign-off
on its rebuilt GDS, and the probes that set the next build. Slow corner SS
0.63 V 100 C, fast corner FF; thread counts as the Makefile pins them unless
a probe names its own.

Slice sign-off on the rebuilt GDS
---------------------------------

The restart of ``make all`` at commit ``8aa8d6b`` rebuilt the slice from its
clock tree with the same route and byte-identical views, but wrote its GDS
again. ``signoff run signoff/mle_slice.toml --record -j 4`` on that GDS:
SIGNOFF PASS, 27 checks passed, the same figures as before (setup +13.6 ps,
hold +3.2 ps, 36.4 mW, 24,568 timed endpoints); 58 minutes.

The top's bump array
--------------------

The committed bump array (``signoff/mle_top.sources.toml``) had been written
from the top's grid of an earlier floorplan with a shorter south leg: its
feed points stopped at y 164.7 um (VDD) and 139.7 um (VSS), so the spine
band above the slices had one VDD row and no VSS row. Written again from
the present grid it has 123 bumps a rail (102 and 84 before). Each bump is
now fed as points every 2 um along its strap under a 16 um pad, 9 points a
bump, as the specification's *Power* section asks (source points under
each bump's pad). ``scripts/check_sources.sh`` writes the array from the
top's database and fails on any difference from the committed file; it
failed on the old file and passes on the new one, and ``make signoff``
runs it.

Sign-off's ``ir`` check alone (``--only ir``) on the third build's routed
probe, with the new array::

    rail    old array              new array (pads)
    VDD     2.21% (15.5 mV)        0.99% (7.0 mV)
    VSS     4.67% (32.7 mV)        4.47% (31.3 mV), at wire38254 (831.2, 145.8 um)

The VSS drop is local: all 852 nodes over 10 mV lie in one row, at y 145.8
um over S4 (x 775 to 860 um). That row is the first above the slice's
halo (slice top 144.72 um, halo 1.08 um), and its VSS rail lies on the
halo's edge. The top's M5 VSS straps over the slices start at y 146.317
um, at the next VSS rail, and the VDD straps at 146.047 um, so that one
VSS rail gets no via over a slice and is fed from the channels only, up to
68 um away along an 18 nm M2 rail. The long-wire buffer at 831 um draws
the current. The fix, a keep-out one row further than the halo above and
below each slice, is in the next build (see below); it was not measured.

Global route
------------

``make top`` reran the top's global route from the clock tree of the
restarted fourth build (commit ``69170c5`` for the flow): 38 minutes at
eight threads, overflow 2,606 (M6 2,588), setup -479.2 ps and hold -343.4
ps before repair. The design-rule repair that followed had printed no
progress after 45 minutes. A stack taken then stood in
``FastRouteCore::check2DEdgesUsage`` under ``GlobalRouter::updateDirtyRoutes``
and ``RepairDesign::repairNet``: each mended net re-ran the router's
overflow check over the whole die, because the stage opens its incremental
route only after the repairs. A probe of the same repair on the third build's
global route, with the incremental route opened first, had taken 14
minutes (run record *Third build of both levels*). The run was stopped, and the top
was set to run no repair after global route in this pass (commit
``a433c24``). A probe with the incremental route opened before the repair
(on the clock-gate-copy tree below, four threads) was no faster: after 55
minutes of repair a stack stood in ``Opendp::detailedPlacement`` under
``updateDirtyRoutes`` for a single repeater, that is, one legalization of
the whole die for each buffer. It was stopped, and the stage order was
left as it is. A repair after global route that fits the top is open. The rerun of the stage (43 minutes) gave the
same route and the same figures.

Where the hold goes
~~~~~~~~~~~~~~~~~~~

A probe read the stage's database with placement estimates and with the
global route's parasitics::

    parasitics        setup WNS    hold WNS
    placement         -119.2 ps    -87.6 ps
    global route      -479.2 ps    -343.4 ps

The worst hold path at the global route ends at ``far_app_data[92]_reg``,
whose clock comes from the hub region through the far station's app clock
gate ``u_far_station.u_app_icg``, an ICGx1 that drives 44.2 fF of wire to
the root buffer of its tree: 709 ps of slew and 268.8 ps at its output,
then 194.9 ps in that root buffer. The capture clock arrives at 1,647 ps
against 1,214 ps for the launching register in the near station. The
worst setup path runs from a register behind the same gate to
``u_slice5/app_data[185]``, where the slice's clock pin sees 630 ps of slew.
That gate's 272 registers are spread over 432 um (half-perimeter), and it
sits 42 um from their centroid: the tree builder saw a short net from the
gate to its tree's root, and the route made it long.

Detailed route and final stage
------------------------------

``make top`` went on from that global route (commit ``a433c24``): the
detailed route stopped after its first iteration as set for this pass
(``detail_route_end_iteration 0``), 80 minutes at twelve threads, 24.8 GB
at its peak, with 19,140 violations left (22,760 in the third build's
probe); no antenna violation; 4,341,133 filler cells. Final stage
(extraction, both corners in one session)::

    setup WNS -404.9 ps, TNS -81,543.4 ps      hold WNS -255.3 ps
    2,111 pins over their slew limit (worst 709 ps against 320 ps)
    clk latency up to 1,435.8 ps (far_app_data[145]_reg) against 761.6 ps
    at u_slice3/clk; 164,468 um2, 29%

The worst hold path is the one found at the global route, into
``far_app_data[202]_reg`` behind the far station's app clock gate. The
final database (1.19 GB), GDS (493 MB), netlist and SPEF are those that
sign-off reads. Layout picture: ``runs/mle_top_final.png``.

Clock probes for the next build
-------------------------------

Two probes on the fourth build's placed database (three threads, so their
placement-based figures differ a little from the build's):

- Scan chains ordered region by region (each clock region's flip-flops in
  one serpentine, the regions in their order): the hops that cross a
  region fell from 21 to 0 among 11,986, and the chains grew no longer
  (34,818 um against 35,020 um of hops). The clock tree's hold repair was
  unchanged (9,749 endpoints before it, 16,939 buffers at its limit, -87.6
  ps left, on the same hop into ``far_loop_data[7]_reg``, which lies in the
  same region as its driver). The change was not kept: the scan order is
  not where the hold misses come from, and it would rebuild the slice.
- Clock-gate copies: each gate's registers cut into clusters by clock
  region and then in halves until a cluster's half-perimeter is at most 80
  um, with a copy of the gate (same clock, enable and test enable) at each
  cluster's centroid. 247 copies for 79 gates::

      clock tree stage          setup WNS    TNS          hold WNS    hold buffers
      fourth build              -101.8 ps    -4,849.7 ps  -87.6 ps    16,946 (limit)
      with gate copies           -63.0 ps      -283.5 ps  -52.4 ps    17,038 (limit)

  The hold repair still reaches its limit (9,808 endpoints before it).
  The global-route stage of the next build's flow (four threads) on that
  clock tree: overflow 2,837 (M6), setup -370.2 ps and hold -77.8 ps
  before repair, against -479.2 ps and -343.4 ps on the fourth build's
  tree. The
  tree's latency spans 600 to 1,179 ps at SS (report_clock_latency on the
  copy probe) and 345 delay buffers balance it, in chains of up to eleven
  on the trunk and as many again inside a region: the latency balancing
  against the slices' clock pins and the far region sets the tree's
  depth, and every stage of those chains moves with the route's parasitics.

Changes for the next build
--------------------------

Made in the flow, not yet built:

- Clock-gate copies per register cluster in the top's clock-region stage
  (``clock_gate_cluster_span`` 80 um).
- The keep-out around each slice reaches one row (0.27 um) beyond the halo
  above and below it, and the taps follow it. A floorplan and grid run on
  the fourth build's netlist passed the floorplan checks (row area 135,613
  um2 against 135,946 um2).
- The slice's timing views carry the kit's default transition limit (320
  ps), so that the top's repair sees the slice's input pins.

The clock tree's depth, the top's hold-buffer count and the far station's
gates' drive strength remain open.
