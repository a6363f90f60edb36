Fifth build of both levels
==========================

The machine was replaced, so every level was built again from synthesis by
``make``, on the flow of commit ``fbe85bc``: the fourth build's flow with the
top's clock gates copied per register cluster (``clock_gate_cluster_span``
80 um), a keep-out one row beyond each slice's halo above and below it, and
the kit's default transition limit (320 ps) in the slice's timing views.
Slow corner SS 0.63 V 100 C, fast corner FF, thread counts as the Makefile
pins them.

Slice
-----

``make slice`` took 74 minutes from synthesis to the three timing views and
gave the third build's figures again: 29,935 cells at synthesis, 0 routing
violations, and after the ECO setup +15.1 ps at SS and hold +3.2 ps at FF.
Only its Liberty views differ, by the transition limit.
``signoff run signoff/mle_slice.toml --record -j 4`` on it::

    SIGNOFF PASS mle_slice: 27 passed
    setup_slack_ns=0.013604 hold_slack_ns=0.003152 power_mw=36.401

``runs/signoff.csv`` did not change.

Top
---

The top's synthesis gave 30,286 cells, as before. The floorplan has
135,613 um2 of rows with the wider keep-out. The clock-region stage added
152 copies to the 79 clock gates (the probe on the fourth build's placement
added 247, from a placement made at three threads)::

    stage                       setup WNS    TNS           hold WNS    hold buffers
    placement (fourth build)    +5.1 ps
    placement                   +23.3 ps     0
    clock tree (fourth build)   -101.8 ps    -4,849.7 ps   -87.6 ps    16,946 (limit)
    clock tree                  -63.8 ps     -2,420.1 ps   -100.4 ps   15,706

The hold repair stopped short of its buffer limit this time (RSZ-0064,
12,440 endpoints before it), with 335 delay buffers from the tree's latency
balancing. The tree's skew report gives 435.9 ps of setup skew from
``slice_ev_valid[5]_reg`` (1,182.6 ps) to ``u_slice5/clk`` (708.3 ps). The
area after the tree is 165,178 um2 (29%).

The global route ended at about 17:30 with setup -1,182.2 ps and hold
-231.0 ps before any repair, far worse in setup than the fourth build's
-479.2 ps. The paths behind that figure were not read in this session. The detailed route, the final
stage, the sign-off run and the IR drop with the new keep-out were not
reached in this session, so the top has no final database from the present
flow.

Checks
------

``.ci/run`` in a fresh clone of ``fbe85bc`` with an empty HOME passed
(exit 0).
