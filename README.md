# Greenfinch-MLE

Greenfinch-MLE is the list-matching and triggered-operation engine of an
exascale NIC, in ASAP7 at 850 MHz. Put headers are matched against per-portal
priority lists and each gets a result for the DMA write engine. Counter events
update counters, and a counter that reaches its first trigger's threshold
fires that trigger's command into an issue queue, which sends it to the
command processor or loops a counter increment back as an event. The engine
is eight hardened slices (`mle_slice`, five SRAMs each) around a top level
(`mle_top`) laid out as an L around the receive packet buffer.

![mle_slice, routed](runs/mle_slice_final.png)

![mle_top, first routed probe](runs/mle_top_probe_route.png)

**Status: first full pass, not signed off.** The RTL is frozen at commit
`3e47935`; the one change since, with its reason, is listed under *RTL
freeze* in the specification.

The slice's third build (run record *Third build of both levels*) is routed
clean, and a timing ECO by threshold-voltage swaps on its routed database
closes its last setup misses. With M5 straps twice as dense as before, its
static IR drop is 0.18% (VDD) and 0.19% (VSS) against 0.5%. **`signoff`
passes on the slice (SIGNOFF PASS, 27 checks)**, with +13.6 ps of setup and
+3.2 ps of hold; `signoff/pending` has no slice row left.

The top has been routed once, as a probe: the third build's global route
with the detailed route stopped after its first iteration (22,760
violations, mostly on M2 under the hub's densest cells). Final timing on it
is -189.3 ps of setup and -112.6 ps of hold, and flat timing across both
levels -328.3 ps (SS) and -98.1 ps of hold (FF), where the far end of the
south leg takes more than the top's share of the period. Sign-off on that
probe passed its placement, grid, macro, power, parasitics, corner and
constraint checks, failed on slack, slew, clock skew and VSS drop, and found two
faults that are fixed since: the slices' scan inputs needed holding in the
functional
comparison, and synthesis had turned the hubs' credit counters into a
memory, which broke the RTL comparison. The top's fourth build (`make`,
with M2 and M3 derated, design-rule repair after global route and the
detailed route stopped after its first iteration) stopped in its clock-tree
stage: the hold repair reached its buffer limit (RSZ-0060, 16,946 buffers,
-87.3 ps left), so the top has no routed database from `make`. The stage
now reports that limit and goes on (commit `8aa8d6b`). What each
run showed is in the run records, and every failure stands in
`signoff/pending`.

## Targets and measured results

Slice figures are from its third build, top figures from the routed probe
of the third build's route (both in run record *Third build of both
levels*) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, setup uncertainty 35 ps, hold 10 ps | slice routed, extracted, after its ECO: +13.6 ps setup, +3.2 ps hold; top probe routed and extracted: -189.3 ps setup, -112.6 ps hold (no repair after global route) | `signoff` slack on the slice; final-stage report of the top probe |
| ring clock | 5.0 ns, asynchronous | slice met with extracted parasitics; top not read on its own | `signoff` slack on the slice |
| puts sustained | 1,000 per 1,000 cycles | 1,000 | bench `test=workload` (`signoff` bench) |
| counter events sustained | 1,000 per 1,000 cycles | 1,000 | bench `test=workload` |
| head-of-list put latency | at most 14 cycles | 12 | bench `test=latency` |
| event to fired command | at most 13 cycles | 12 | bench `test=latency` |
| coverage | 90% of lines and branches | slice 98.85% and 98.86%, top 99.17% and 98.95% | `signoff --only coverage` |
| slice cells | about 24,000 (limit 48,000) | 26,305 logic cells at `NUM_CTX` 16 | run record *Trial synthesis and the slice size* |
| top cells | about 15,000 (limits file: 30,000) | 30,286 cells at synthesis (fourth build), above the 30,000; the size check (at most 1.5 times that figure) passes on the probe's 30,298 | `signoff` size check on the top |
| slice starting utilization | 53% | 53.1% at the floorplan | `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | slice 7.7% after its ECO (third build), top 3.8% after its clock tree (first pass) | `scripts/check_floorplan.tcl` |
| channels between slices | at most 12 um | 11.66 um (south leg), 10.80 um (west leg) | `scripts/check_floorplan.tcl` |
| leg lengths | south about twice the west | 1,026.4 um and 568.1 um (1.81), with the 108.0 um spine | `scripts/check_floorplan.tcl` |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.18% (VDD) and 0.19% (VSS); top probe VSS 4.673% (over its 2.5%), VDD within | `signoff` ir |
| flat timing with parasitics | both levels | SS setup -328.3 ps, FF hold -98.1 ps; S3 to S5 over the top's 705 ps share | `scripts/flat_timing.sh` on the top probe and the slice's second build (`runs/flat_timing_SS.txt`, `runs/flat_timing_FF.txt`) |

The SRAM macros have a typical view only, so every timing figure that
involves them is an estimate with a 10% derate.

## Using the repository

The sign-off command `signoff` (installed on the machine, not part of this
repository) is a tool the project needs. It judges every level against the
limits in `signoff/*.limits.toml`. Besides it the flow needs Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog and the ASAP7 kit at `$PDK_ROOT` and
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs, for each level, `signoff run --only lock,design,bench,mutants,coverage`,
the early constraint check, the four-state check in Icarus, and the slice
flow through placement with its constraint, macro, supply, floorplan and scan
checks.

Other targets:

| target | result |
|---|---|
| `make slice`, `make top` | each level from synthesis to its GDS, one database per stage under `build/` |
| `make slice-place`, `make slice-cts`, `make slice-route`, `make slice-final` (and `top-...`) | one level up to that stage |
| `make slice-eco` | the slice's timing ECO on its routed database (threshold-voltage swaps, no shape changed) |
| `make slice-views`, `make top-views` | a level's abstract and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make views` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own checks (`scripts/signoff.sh`) |
| `make slice-trial-N` | trial synthesis of the slice with `NUM_CTX` = N |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`) |

The project's own checks, for what `signoff` does not judge:

| script | checks |
|---|---|
| `scripts/check_floorplan.tcl` | routing layers (the signals' top layer and the closing of any layer above it), utilization, keep-outs, macro orientation, slice outline, leg lengths, channels, pin sides, SLVT share, scan chains and scan port loads, on any stage (`STAGE`) |
| `scripts/check_selftest.sh` | that each floorplan check fails on its bad input in `tests/cases/` |
| `scripts/scan_shift.sh` | a flush of every scan chain of both levels in Verilator; `--selftest` breaks one chain and must fail |
| `scripts/flat_timing.sh` | flat timing of the top with every slice copy and each level's SPEF, at SS and FF |
| `scripts/xcheck.sh` | four-state check in Icarus that no control output is unknown after reset |
| `scripts/power_sources.tcl` | writes the top's bump array, `signoff/mle_top.sources.toml` |
| `scripts/check_sources.sh` | that the committed bump array is the one `scripts/power_sources.tcl` writes from the top's final grid; fails on the array written from an older, smaller floorplan (see *Third build of both levels*, IR) |

## Documents

In `doc/`:

- *Greenfinch-MLE specification*, with floorplan, clocking and latency plan
- *Greenfinch-MLE interface*: ports, registers and the outcome wherever
  requests meet
- *Slice unit interfaces*: signals between the slice's units
- *Protocol models*: the Murphi models and what they found
- *Design review*: findings with their fixes and covering tests
- *Slice port budgets*: the split of the period at each slice pin, and its
  measured use

In `runs/`, the table *Runs* and a record of each deciding run.

## Open items

Every check that fails stands in `signoff/pending` with its figure. The main
ones:

- The top has no routed database from `make`. Its fourth build stopped in
  the clock-tree stage, where the hold repair reached its limit of 30% of
  the instances (RSZ-0060, 16,946 buffers, -87.3 ps left; the third build
  stopped short of the limit at 13,266 buffers and -79.2 ps). The worst
  hold paths run from input ports, whose minimum delay counts from the mean
  clock arrival, into the hubs' skid registers behind their clock gates,
  whose clock arrives about 100 ps after the mean. The clock-tree stage
  needs those branches balanced, or the repair's limit and its failure
  handled, and the change reruns both levels.
- The only routed top is a probe (the third build's route, first detailed
  route iteration only): 22,760 routing violations, 4,337,691 filler cells
  in the empty rows (1.18 GB database; a sign-off process holding it was
  stopped by the kernel's out-of-memory handler once, beside a slice
  route), setup -189.3 ps and hold -112.6 ps at its final stage. Its
  sign-off ran in part: placement, grid, macros, power, parasitics,
  corners, constrained, sdc, exceptions, bench, coverage, design, size,
  structure, gatesim and crossings pass; slack (setup -189.3 ps, hold
  -112.6 ps), electrical (926 slew violators) and clocks (port skew 117.9 ps
  against 58.8 ps, clock slew 166 ps against 60 ps) and IR drop (VSS
  4.673% against 2.5%) fail; the RTL comparison failed (cause fixed in the RTL since)
  and equivalence failed on the slices' scan inputs (held since, then
  passed). DRC and LVS were not run on it.
- Flat timing on that probe: the far station's outputs to S3, S4 and S5 take
  779 to 1,023 ps of the top's 705 ps share (setup -328.3 ps at SS), and
  flat hold inside the slices is up to 15 ps worse than each slice alone
  (-12.9 ps at FF). The split of the period at those slices, or a register
  stage in the spine, is open (*Slice port budgets*).
- A slice pin has no transition limit in the slice's timing view, so the
  repair after global route leaves 2 ns slews at S5's inputs; a probe with
  a limit on the whole design had not progressed after 64 minutes.
- The detailed route of the top stops after its first iteration in this
  pass (`detail_route_end_iteration`), a time limit that a closure build
  must remove.
- Synthesis merges the reset tree's duplicate registers, so one register
  drives the resets of all stations and slices; the RTL comparison accepts
  it, and it was left as it is.
- Neighbouring flip-flops of a chain often sit on different gated branches,
  and the slice's clock-tree stage adds 7,629 hold buffers (second build). An order that
  keeps a chain within a branch would save most of them.
- The spine (108 um) was sized from a crossing count that a scan-order fault
  had inflated (4,200 nets across a cut, 1,857 with the fix) and is to be
  set again.
- The global router takes the top layer of its range as blocked over a block
  whose obstructions reach the layer below, so the top's range runs to M8 and
  M8 is closed to signals by an obstruction over the die. The floorplan check
  holds both.
- Per-slice port budgets are still the starting split (705 ps outside, 471 ps
  inside the slice); *Slice port budgets* has the measured use on the routed
  probe.
- Sign-off's DRC drew 42 of the slice's 210 windows; the rest were not run.
- Mutation testing passes at both levels (slice 26 of 30 and 18 of 20 in
  control logic, top 27 of 30 and 17 of 20). The survivors change only
  orders that the interface note leaves free, scan-mode pins, or the
  core-reset handshake of the ring node inside the window that the note
  allows.
- Four default arms of state cases and one ring-node branch at the top are
  not covered and have no exclusion, since an exclusion by line text would
  also hide covered lines.
- CI's early check of the top reads the synthesized top without the slice's
  timing views, which CI does not build, so paths into the slices are judged
  only at placement.
