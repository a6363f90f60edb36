First full pass
===============

Both levels were taken from the trial netlist through clock tree, routing,
filler and GDS with the project's flow, and signoff was run on what came out.
The clock tree and routing stages repair at SS and FF together, with the
SRAMs' typical view derated by 10% as everywhere else. Thread counts were
four for synthesis to placement, six for the slice's routing and eight for
the top.

Slice clock tree
----------------

The first tree (``make slice-cts``) had 302 ps of insertion at the registers
and 118 ps at the clock gates, so paths into a gate's enable lose about
190 ps. Setup repair closed every internal path. Six paths did not close, all
from ``slice_id`` into ring-clock registers::

    dop_base[2]_reg/CLK (reference pin)     292.5
    input external delay                    705.0   997.5
    _34270_/Y (XOR2x2_ASAP7_75t_SL)                 1094.1
    ring_i_ready_reg/D                              1294.6
    max_delay                              1176.0   slack -136.6

The input delay now counts from the mean clock arrival, which the
clock-crossing bound of one core period charges to the ring side. The slice
number is tied at the top and never changes, so it got its own bound of
1,600 ps into the ring clock, with that reason beside it. Hold repair with
the scan enable free added 6,194 buffers (4.6% area), most of them on the
gated input registers of ``slice_in``, whose clock arrives after the mean
that the zero minimum input delay counts from.

The SRAM clock pins are taken off the clock net for the build and joined to
the nearest leaf net of the register tree afterwards (2.7 to 6.7 um from its
driver), so the SRAMs are clocked with the registers instead of on an early
macro tree.

Slice global route
------------------

The first global route, with the platform's derating of 0.25, was still
removing overflow after 30 extra iterations of about a minute each and was
stopped. A short route at 0.10 (three iterations, kept in the build folder)
showed 577 overflowing edges, at most four tracks each, all in one band::

    M2   36.98%   135      M5   16.19%     7
    M3   40.40%     1      M6   30.68%   316
    M4   39.89%   118      total 32.93%  577

The band is x 40 to 70 um, y 30 to 140 um: over the descriptor SRAM
``u_ds`` (x 45.8 to 62.6 um, pins on its east edge) and the logic beside its
pins. Below the SRAMs' tops, horizontal wires have only M6, since the SRAMs
block M1 to M4, and the cells had packed around the descriptor's pins at the
placement density of 0.65 while the block has 61% of its free area empty. The
next run placed at a density of 0.5, derated by 0.15 and let the detailed
router take the remaining overflow.

With the second placement the global route ended after five extra
iterations with 381 overflowing edges (at most three tracks) and setup at
-48.8 ps, which repair after the global route took to +7.2 ps with 26
resized cells and 297 hold buffers. The first detailed route then stopped on
a deprecated layer option (DRT-0509) after the global route's database had
been written, so routing was split into a global and a detailed stage with a
database each, and the detailed route was restarted from the global one.
A detailed route at six threads reached half of its first iteration in 18
minutes and was restarted at twelve. At twelve threads the first iteration
took 29 minutes and left 27,389 violations, and the second took another 35
and left 7,263, most of them end-of-line keep-outs, spacing and shorts on M2
to M4::

    Viol/Layer      M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl        0      0      0    224      0    138      0      0
    EOL            329      0    154      0    229      0     30      8
    Metal Spacing  178      0    634      0    327      0     38      8
    Short          509     33    266     10    501      4     42     29
    eolKeepOut    1335      0    516      0   1243      0    156     39

Each further iteration would have taken about half an hour, so the pass was
to stop after the second (``-droute_end_iter 1``, whose count starts at
zero) and sign off what was left. The stage then stopped in filler
placement (``DPL-0050: No fillers found for LVTN``) before it wrote its
database, because only the RVT fillers were offered and a gap takes the
implant of the cells beside it. The stage now offers the fillers of every
threshold voltage (a trial on the global route's database placed 251,734
fillers without error) and writes the routed database before the fillers.
No routed slice database or GDS came out of this pass, so the slice's
sign-off run below has no layout to read.

.. image:: mle_slice_global_route.png

The picture shows the slice's global route database (placement at a density
of 0.5, with its clock tree and repair buffers) without its metal layers.

Slice final database
--------------------

The detailed route was run again from the global route's database with the
filler fix (``make slice-route``, twelve threads, 55 minutes). It repeated the
first run exactly, 27,389 violations after the first iteration and 7,263 after
the second, and then placed 251,734 fillers. The final stage wrote the
database, netlist, DEF, SDC and an extracted SPEF (431,928 RC segments), the
GDS merge gave 176 cells, and the views were written one corner a session.
The final stage's own timing with the extracted parasitics::

    worst slack max -71.5     tns max -10184.8
    worst slack min -16.2     design area 10353 um^2, 57% utilization

The violations lie where the global route overflowed, 5,500 of the 7,263 in
x 40 to 80 um and y 80 to 140 um beside and over ``u_ds``, on M2 (2,461), M4
(2,319) and M3 (1,662). The scan-shift flush passes both chains on the final
netlist (5,612 and 110 flip-flops), and its self-test fails the cut chain.

.. image:: mle_slice_final.png

``signoff run signoff/mle_slice.toml --record`` (four workers, 33 minutes)
then judged every check on it. Placement, macros, grid, antennas (the kit has
no rules), power (36.3 mW), IR drop, corners, parasitics, clocks, the
constraint checks, gatesim and the function checks pass. Equivalence, the
RTL comparison, structure and crossings failed first for want of entries: scan
is inserted at layout, index bits 2:0 of each input bus are read only by the
hub, the status field's top bit is always zero (codes 0 to 4), and the ring
node's handshakes cross between the clocks. With those listed and their
reasons given, the four pass (runs with ``--only``). What fails::

    routing      7,263 violations (the detailed route's own count)
    drc          610 markers in 11 rules on 42 of 210 windows
    lvs          435 shorts, one of them VDD to VSS
    slack        setup -71.5 ps at SS (419 endpoints), hold -16.2 ps at FF
    electrical   scan enable slew 2.18 ns on 5,833 pins; 18 ports meet
                 logic with no buffer

The slew comes from the scan-enable tree of the placement stage, whose 20 um
bins give up to 351 flip-flops to one BUFx4 (``scan_en_bin_24``), and which
repair did not split. The next pass needs smaller bins or a fanout limit
there, and input buffers on the ports.

Top
---

The top was placed on slice views written after the slice's clock tree
(parasitics estimated from placement), since the routed slice was hours
away. ``make`` places it again on the routed slice's views, so the top's
databases of this pass are not what ``make`` rebuilds. Placement gave
+85.9 ps of setup.

The stock tree builder gave the top 1,398 ps of insertion at its farthest
registers against 683 ps at the slice clock pins, whose views add 268 ps
inside. It put the 80 clock gates and the eight slices on a macro tree and
balanced that tree against the register tree with 232 delay buffers. Setup
repair reached +10.3 ps, but hold repair stopped at -234.8 ps after 3,589
buffers (RSZ-0064), worst on the scan path into the reset synchronizer and
on the input registers of the hub::

    scan_in[0] -> u_rst_sync.u_core_sync.meta_reg/SI      -237.3
    u_hub_app.g_skid.spare_data[269]_reg
      -> u_hub_ev.g_skid.spare_valid_reg                    -205.4
    ev_data[30] -> u_hub_ev.g_skid.spare_data[30]_reg       -108.4

After detailed placement, setup was -124.8 ps. The tree is not usable for
sign-off. It needs a trunk of its own from the corner along the spine, with
the gated branches balanced against the free ones.

The top's global route ran its first three extra iterations at about 14
minutes each and was stopped. A route without extra iterations (1.5 minutes)
gave the map::

    M2   106.71%  max 164 over     M5   15.13%
    M3    22.30%                   M6   46.39%  max 72 over
    M4    64.03%  max 368 over     M7    0.66%
    total overflow 2,774,468 on 3,500,927 um of wire, 77,024 nets

The overflow lies along the whole spine (y 100 to 200 um) of the south leg
and up the west leg, on the horizontal layers. The slices block M1 to M6, so
horizontal wires have only the spine's 38.9 um, and the spine was sized for
960 wires on 40% of its M2, M4 and M6 tracks. The demand is several times
that, and M7 above the slices is almost unused. The next pass must size the
spine from this map, or bring the buses across the slices on M7 with their
horizontal runs kept short, before the top is routed again.

Top, second floorplan
---------------------

The crossing count was measured on the trial placement's database: for each
signal net with all its pins in the south leg, whether its pins lie on both
sides of a vertical cut. Up to 4,188 nets crossed one cut (x = 350 um, over
S1), against the 960 bus wires of the plan. Most were the hub's and the
stations' own nets and repair buffers, not the merged buses::

    cut x (um)        160    250    350    450    550    650    750    850
    nets crossing    3377   3900   4188   3572   2706   2678   2174    999

The spine was set from that count (4,200 nets on 62% of 64 tracks per um,
108.0 um in whole rows) and the top's placement density lowered from 0.6 to
0.45. Both floorplans were then placed without timing (same density as their
flow) and global routed with three extra iterations, one thread each, in the
build folder::

    floorplan            H overflow (M2+M4+M6)   V overflow (M3+M5+M7)
    spine 38.9 um              93,056                 165,664
    spine 110.2 um              3,912                 153,559

The vertical overflow was all over S6, at capacity zero. The route guides of
the west leg's buses (``u_hub_*.west_data``, ``slice_res_data``) lay on M5
(464) and M3 (98) over S6 and never on M7, and the router's resources showed
M7 only where M6 was free. The global router takes the top layer of its range
as blocked over a block whose obstructions reach the layer below. With the
range run to M8 and M8 closed, M7's derated resources rose from 2,656,708 to
3,820,581, the guides over S6 went to M7 (553, with 61 left on M3 and M5) and
the total overflow after three iterations fell from 157,471 to 24,070. The
flow now routes to M8 in the global router and closes M8 to signals with an
obstruction over the die in the power grid stage. The floorplan check holds
the signals' top layer (M7) to the limits and the obstruction to the die, and
its new bad input removes the obstruction.

``make`` then rebuilt the top on the routed slice's views. Placement gave
+8.6 ps of setup with ideal clocks, after 20,465 repair buffers. The taller
spine let the cells spread, and the crossing count rose with it (5,898 at
x = 250 um). The stock clock tree again gave 1,271 ps of insertion at the far
registers against 756 ps at the slice pins (513 ps of setup skew). Setup
repair stopped at -31.4 ps, and hold repair added 19,755 buffers and stopped
at -222.0 ps, worst on ``scan_in[0]`` into the reset synchronizer and, among
registers, on the issue queue's entries into the ``cmd_data`` output
registers (-55 ps), both in the hub.

The flow's global route (``make``, eight threads) ran five extra iterations,
then disabled the non-default rule of a few clock nets (GRT-0273) and began
another five, and again. After 62 minutes of global routing (pin access took
five), with iterations of up to 13 minutes, it was stopped in its third round. A probe on the clock-tree
database with one extra iteration shows what it was working against::

    M2   62.00%   354,796      M5   14.99%    22,626
    M3   31.31%    23,613      M6   49.86%    55,866
    M4   56.78%   228,543      M7    3.92%        94
    total overflow 685,538 on a demand of 8,794,977

The quick placement of the same floorplan had a demand of 3,488,285. The
difference is the 40,000 buffers of repair and hold and the hub's logic
packed by timing-driven placement: the overflow lies at the hub end of the
spine (x 100 to 400 um) and over S6. The top needs a clock tree with far less
skew, so that hold repair stops adding buffers by the ten thousand, and more
room at the hub end of the spine, before it is routed.

The same probe on the placed database, before the clock tree and its hold
buffers, gave the same picture (826,239 of overflow on a demand of 8,675,143,
5,185,313 um of wire against 2,089,980 um for the quick placement), so the
hold buffers are not the cause. Sorting the nets across the cut at
x = 250 um by kind pointed at the scan chains: 1,651 of the 5,898 were scan
connections (1,168 of them through repair buffers), 3,381 other
buffer-driven nets and 838 the rest. The stitching stage cut its serpentine
into rows by dividing a flip-flop's y in database units (4,000 per um) by the
pitch of 5.4 given in um, so every placement row of 0.27 um became a row of
the serpentine, and each chain crossed the whole level once per row instead
of once per 5.4 um. The pitch is now converted to database units. The fix
changes the scan procedures, which every stage reads, so both levels are
built again from their floorplans. The routed slice and the top's databases
above were made before the fix (commit ``8a65d4a``).

With the fix, the slice was built again from its floorplan (``make``). Its
clock tree stage added 8,836 hold buffers (6,194 before), since neighbouring
flip-flops of a chain now sit close together across gated branches, and
ended at -49.1 ps of setup. Its global route had no overflow after the first
extra iteration and 346,195 um of wire, and repair after it left -33.0 ps of
setup and +6.7 ps of hold. The band beside the descriptor SRAM is gone.
The detailed route, now left to its own end, reached zero violations in six
iterations and 45 minutes on twelve threads::

    iteration         0        1      2     3    4    5
    violations   10,109    1,184    647    42    1    0

It placed 247,933 fillers and has 288,797 um of wire and 384,761 vias
(503,784 um of wire before the fix, by sign-off's count). The final stage's
timing with extracted parasitics is -20.6 ps of setup (TNS -42.6 ps) and
-1.1 ps of hold, in 10,467 um2 of cells (58%).

``signoff run --record`` on the rebuilt slice, for every check that reads the
layout (the function checks had passed on the same RTL and were not run
again), passed routing, DRC (42 of 210 windows drawn), LVS, IR drop,
gatesim, equivalence, the RTL comparison and the rest. Two checks fail::

    slack        setup -31.8 ps at SS (30 endpoints, worst from the port
                 cmd_credit into u_ctr), hold -1.1 ps at FF (2 endpoints)
    electrical   scan enable slew 1.87 ns on 5,402 pins; 18 ports meet
                 logic with no buffer

The scan-shift flush passes both chains of the rebuilt slice's final netlist,
and the floorplan check passes on its final database (57.7% placed, SLVT
share 7.5%).

The top's placement was repeated on the same floorplan with the fix, in the
build folder (eight threads, on the views of the routed slice from before
the fix). Repair added 2,326 buffers where it had
added 20,465, setup was +7.3 ps, and the same one-iteration global route
probe gave::

    placement              wire (um)    overflow   nets across x = 350 um
    scan order at fault    5,185,313     826,239              5,188
    scan order fixed       2,199,294      73,883              1,857

The overflow left is vertical (M3 44,537, M5 20,833), where the west leg's
buses reach S7 over S6.

Top clock tree
--------------

The top was rebuilt on the rebuilt slice's views with ``make top-final``
(placement +21.8 ps of setup with ideal clocks). Its stock clock tree stage
(flow ``3557efa``) gave setup -23.2 ps after repair, but hold repair stopped
at -432.9 ps after 4,040 buffers (RSZ-0064), with the TNS at -132.9 ns. A
probe of the tree alone on the same placement (no repair, wires estimated
from placement, latency of each clock pin at SS) showed why::

    sinks of clk        count     min     p10  median     p90     max (ps)
    registers          11,860   1,333   1,378   1,422   1,455   1,873
    clock gates            79   1,200   1,230   1,279   1,330   1,405
    slice clock pins        8   1,108   1,108   1,155   1,257   1,257

The builder spans one H-tree over the bounding box of the L (983 by 415 um
for the registers), whose northeast half lies outside the die, and the
leaves it meets there reach their registers through chains of long-wire
buffers (four buffers and 380 ps before one leaf of the hub's result
registers). The worst hold endpoints were those registers, 400 ps later than
their neighbours.

``flow/mle_top_clock.tcl`` now cuts ``clk`` into three regions before the
tree: the hub with S0 and the west leg, the near station with S1 and S2, and
the far station with S3 to S5, each hung on a driver at the median of its
sinks. The builder joins the drivers under the root, builds a tree inside
each region and balances them. On the same placement, after the stage's
repair (``make``, commit ``b83eef2``)::

    sinks of clk        count     min     p10  median     p90     max (ps)
    registers          11,860   1,168   1,193   1,237   1,277   1,339
    clock gates            79     834     947   1,044   1,113   1,162
    slice clock pins        8     913     913     971   1,037   1,037

With the slice's 268 ps inside, its registers sit at 1,181 to 1,305 ps,
beside the top's. Setup after repair is -8.5 ps (TNS -0.13 ns). Hold
repair reached its limit of 30% more cells with 13,724 buffers and left
-160.1 ps (TNS -81.7 ns): 2,510 data endpoints, most of them the hubs'
skid registers behind their clock gates, 143 to 186 ps later than the mean
arrival that the port budgets count from, 2,967 scan connections between
neighbours on different gated branches, and 54 ports. The same probe with
every clock gate sized up from ICGx1 to ICGx3 changed none of this (53 setup
and 8,644 hold endpoints against 45 and 9,208 before repair) and was not
taken. The ``ring_clk`` tree is the builder's own (registers at 739 to 780
ps, slice ring pins 812 to 1,032 ps).

The region nets first took their drivers' names (``clk_region_hub``), which
``write_verilog`` writes as a wire and an instance of one name. Verilator
rejected the top's clock-tree netlist in the scan-shift flush for it. The
stage now names the nets ``clk_hub``, ``clk_near`` and ``clk_far``. The
clock-tree database of this pass was built before the fix, and its three
nets were renamed in place before the global route (``rename clk_hub`` and
so on, on the three nets of ``5_cts.odb``, then a check that no net shares an
instance's name), so
its other clock nets keep names derived from the old ones (``make`` builds
the top again from its floorplan in any case, since the slice's views have
changed with its ECO). With the rename, every chain of the top flushes on
the clock-tree netlist::

    mle_top   chain 0-3  clock clk       flops  14189  inversions  14189  PASS
    mle_top   chain 4    clock ring_clk  flops   1034  inversions   1034  PASS
    scan_shift: 6 passed, 0 failed

Top global route
----------------

The top's global route (eight threads) ran its five extra iterations in
under six minutes and left 21,117 of overflow on 2,265,449 um of wire::

    M2    24.25%   1,332      M5     7.32%   3,722
    M3    16.53%  10,743      M6    14.72%   4,802
    M4    22.32%      22      M7     4.31%     496

Of the 11,358 congestion entries, 8,027 are vertical edges over the west
leg, one track over their capacity, where the buses of S7 cross S6; 1,442
lie outside the die, in the notch of the L, and 1,889 horizontal ones over
the south leg's slices. The last come from a few long nets: two tie nets
(one TIEHI and one TIELO cell each serve a dozen slice pins along the whole L)
and chains of long-wire buffers that placement put in the channels between
slices, joined by wires across the slices where no horizontal layer is
free. The next floorplan should give each tie load its own tie cell and
keep buffers out of the channels.

The repair after the global route (the flow's repair of design rules,
setup and hold) spent 33 minutes on design rules and then 45 minutes in the
first pass of setup repair over 480 endpoints (-242.0 ps, worst into
``u_slice5/app_data[175]``) without finishing; a stack trace showed it in
the incremental global route that times each move. It was stopped, and the
top now leaves this repair out (``repair_after_global_route 0``). The
detailed route started from the global route with -272.0 ps of setup and
-195.3 ps of hold, wires estimated from the global route.

Slice timing ECO
----------------

``flow/eco.tcl`` is the slice's stage between the detailed route and the
final stage. It extracts the routed database as the final stage does and
swaps threshold voltages, cell by cell along each failing path, keeping a
swap only where the endpoint gains and no slack through the cell falls
below 2 ps of hold or 15 ps of setup. The 15 ps covers the 11 ps by which a
session of one corner (sign-off's) times the ``cmd_credit`` port worse.
``repair_timing -sequence vt_swap`` crashed in the incremental global route
at its first swap on a routed database read from disk, so the swaps are a
loop of ``replace_cell``. The swaps are then applied to a fresh copy of the
routed database, which is compared with it shape by shape::

                      before          after
    setup at SS       -20.6 ps (14)   +14.3 ps
    hold at FF         -1.1 ps (2)     +0.6 ps
    SLVT share         7.52%           7.54%
    swaps: 6 L to SL, 5 R to L, 1 R to SL (setup), 4 L to R (hold)
    6_eco.odb against 6_route.odb: 289,312 instances, 0 moved,
    16 swapped, 0 nets with other wires

The slice's final stage, GDS and views were written again from it
(``make slice-views``).

Top detailed route
------------------

The detailed route (twelve threads) started from that global route. Its
first iteration took 78 minutes (13 hours of CPU, 24 GB at its peak) and
left 53,100 violations on 2,139,840 um of wire::

    short            M2 2,592   M3 2,476   M4 3,967   M5 2,902   M6 4,525   M7 902
    eolKeepOut       M2 4,780   M3 1,185   M4 1,508   M5 1,547   M6 899     M7 3,930
    metal spacing    M2 470     M3 1,124   M4 916     M5 518     M6 301     M7 1,388
    cut spacing      V3 2,027   V4 2,116   V5 1,696   V6 1,488

The slice's route had 10,109 after its first iteration and converged in
six. At that rate the top's route could not end within this pass, so it
was stopped in its second iteration, and the machine went to a probe of the
next floorplan (below).

Probe of the next top floorplan
-------------------------------

The top was placed again in a worktree of its own, with the placement-stage
changes of *Scan enable, port buffers and ties* (below) and two floorplan
changes: hard keep-outs over the channels
between the south leg's slices (from the die's edge to the slices' top
edge), so that no repeater lands there, and a route adjustment of 0.10
instead of 0.25. Global placement, the scan-enable tree (264 buffers),
port buffers (526 on inputs, 316 on outputs), ties (12 TIEHI, 12 TIELO),
design repair and setup repair (+5.9 ps) ran, but the final detailed
placement failed (DPL-0036) on eight long-wire buffers. The repair puts
them on the straight line between their pins, which crosses the channels,
and the legalizer moves a cell at most 100 rows (27 um), while the channels
are about 145 um deep. The keep-outs need buffering that avoids them, or
a legalizer given more reach, before they can be used. The keep-outs were
then removed from the probe's power-grid database and the top placed again
with the placement-stage changes alone (+21.6 ps of setup, 162,138 um2,
28%). The one-iteration global route probe on it, against the same probe on
the placement of the scan fix::

    placement                       adjustment   overflow   M3       M5       M7 use
    scan fix                        0.25          73,883    44,537   20,833   4.13%
    scan enable tree, ports, ties   0.25          82,352    51,662   19,207   4.18%
    scan enable tree, ports, ties   0.10          77,263    50,851   20,177   3.39%

The ties and port buffers do not reduce it, and holding back fewer tracks
hardly helps. The vertical overflow stays on M3 and M5 while M7 is almost
unused, so the router is not taking the west leg's buses onto M7 over S6.
Why was not found in this pass; it has to be understood before the top is
routed again. A first try with the ties
split in the floorplan stage failed in the power grid check, since the new
tie cells sat beside the slices' pins, off the rows; the placement stage's
split, followed by legalization, does not have that problem.

Sign-off after the ECO
----------------------

``signoff run --record`` on the slice after its ECO (every check, three
cores, 41 minutes) passed 25 checks. Slack failed only because its pending
row had nothing left to cover, and the row was removed; ``--only slack``
then passed (setup +3.1 ps, hold +2.9 ps, the figures that the whole run
recorded in ``runs/signoff.csv``). Electrical stays open (scan-enable slew
and port buffers). DRC again drew 42 of 210 windows (12,496 markers in 14
rules that stock blocks break too, not judged).

On the top, ``--only structure,crossings`` ran on the clock-tree netlist
through a configuration in the build folder that names that database. The
top's ring hub crosses between ``ring_clk`` and ``clk`` by the same
handshake as the slice's ring node, and with its five ``[[crossing]]``
entries both checks pass (structure 6 of 6, crossings 7 of 7). The top's
other checks were not run in this pass after its function checks, since it
has no final database.

Scan enable, port buffers and ties
----------------------------------

The scan enable's slew came from its bins: the placement stage cut the
flip-flops into 20 um squares and gave each square one BUFx4, and the
repair after placement, run with the scan enable freed for exactly these
nets, never touched them. It keeps the list of drivers that timing-driven
placement built, and the 40 bin buffers were made in the database after it.
The flow's repair walked 29,218 drivers, and a fresh session on the same
database walked 29,258 and fixed every bin. The tree is therefore now built
to meet the limit by itself: the pins are halved across the longer side of
their box until no group has more than 48, each group gets a BUFx8 at its
centre, and the same is done to the buffers' inputs until the port's net is
short. The same stage now runs ``buffer_ports`` on the signal ports and
``repair_tie_fanout`` on the tie cells. Slice placement, SS, placement
parasitics, scan enable free (commit ``5c45843``, measured with a script on
both databases)::

                                          before     after
    scan-enable worst slew (ps)           1,602.2    214.9
    scan-enable pins over 320 ps           5,374        0
    largest load count on one driver         352       45
    slew, capacitance and fanout violators 5,416        0
    input ports meeting logic (any kind)     610        0
    tie cells (largest fanout)            1 (24)   24 (1)
    setup WNS / TNS (ps)                 19.4 / 0  18.3 / 0
    design area (um2)                      9,544    9,630

With global-route parasitics on the new placement the worst scan-enable
slew is 237.1 ps. The floorplan and scan check passes (53.0% placed, SLVT
9.5%). The clock tree, route and sign-off were not run with the change, and
the top's placement was not rerun with it.

First sign-off runs
-------------------

``signoff run`` was run on both levels with every check, and the early check
on the last database of each level, before either level was routed. Neither
level had a final database then, so
every layout and timing check fails for want of its file, and the function
checks carry the verdict.

.. list-table::
   :header-rows: 1

   * - level
     - passed
     - failed for want of the final database
     - early check
   * - slice
     - lock, size, design, bench, coverage, mutants
     - gatesim (final netlist only), equiv, rtl, structure, crossings, every
       layout and timing check, record
     - lock, sdc, constrained, exceptions and taps pass on the global
       route's database
   * - top
     - lock, size, design, bench, coverage, mutants, goals
     - gatesim (final netlist only), equiv, rtl, structure, crossings, every
       layout and timing check, levels, record
     - lock, sdc, constrained, exceptions and taps pass on the clock-tree
       database

The bench goals hold at the top: 1,000 puts and 1,000 events per 1,000
cycles, put and fire latency 12 cycles. Every failure stands in
``signoff/pending``. Flat timing was not run, since neither level has a
routed netlist with extracted parasitics.

Scan shift
----------

``scripts/scan_shift.sh`` first ran on netlists written from the trial
placement and failed every chain, since each ``scan_out`` port was driven
both by the chain and by the tie that the RTL had left on the port's old
net. Stitching now removes that tie. On the netlist of the slice's global
route database (clock tree and hold buffers in place), both chains flush::

    mle_slice chain 0  clock clk       flops   5612  inversions   5612  PASS
    mle_slice chain 1  clock ring_clk  flops    110  inversions    110  PASS
    scan_shift: 3 passed, 0 failed

Its self-test on the same netlist cut chain 0 and failed it ("pattern never
seen at scan_out"), as it must. The top's chains were flushed only on copies
of the trial placement's netlist with the tie removed by hand (all five
passed, 14,189 flip-flops on each ``clk`` chain and 1,034 on the ring chain).

Not run or not reached
----------------------

- The top's detailed route did not finish, so the top has no final
  database, GDS, views or layout and timing sign-off. Its databases of this
  pass were built by hand from the clock-tree stage on (the rename of the
  region nets, then the global route and the detailed route with the
  Makefile's commands), and ``make`` builds the top again from its
  floorplan, since the slice's views changed with its ECO.
- Flat timing and the measured port budgets, which need the routed top.
- The shift mode's timing at the top.
- The placement-stage changes (scan-enable tree, port buffers, ties) were
  measured at the slice's placement and carried through the top's placement
  probe, but neither level was routed with them.
