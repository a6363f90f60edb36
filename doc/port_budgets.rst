Slice port budgets
==================

Every core port of ``mle_slice`` faces a register at the top, and every
register at a slice port is within a few cells of its pin. The 1,176 ps
core period is split at each slice pin as follows:

.. list-table::
   :header-rows: 1

   * - side
     - share
     - what it covers
   * - top (outside the slice)
     - 705 ps (60%)
     - the top's register, the wire along the spine and its repeaters, and
       the skew between the top's tree and the slice's
   * - slice (inside)
     - 471 ps
     - the slice's input buffer and the logic up to its first register, or
       from its last register to the pin

The reset ``rst_n`` is split otherwise: 500 ps outside and 676 ps inside.
It does not cross the spine from a station; the top's reset tree has a
register for each slice beside it (``slice_rst_n``), and inside the slice
it fans out to every register's synchronous reset and to clock-gate
enables, whose clock arrives some 190 ps ahead of the registers' (the
gated branch below the gate). On the twelfth build's top at its clock-tree
stage (placement parasitics, SS, the twelfth build's slice views) every
slice's ``rst_n`` pin met setup with 353.6 ps (``u_slice1``) to 576.5 ps
(``u_slice3``) of slack, from ``slice_rst_n[k]_reg`` through one inverter.
With 471 ps inside, the slice's thirteenth build missed setup by 113.8 ps
after its global route on ``rst_n`` into the enable of
``u_ring.u_mem_data_icg``. The 205 ps moved inside comes out of that slack
at the top. On the thirteenth build's top (final database, extracted
parasitics, SS, the thirteenth slice's views) every slice's ``rst_n`` pin
met setup with 12.7 ps (``u_slice7``) to 310.0 ps (``u_slice3``) of slack.

The ring ports run on the 5 ns ring clock and get 3,000 ps outside. Scan
ports get half of the core period outside in the functional mode, where only
their hold is timed, and every port gets 30% of the 10 ns shift period in the
shift mode. Each share counts from the mean clock arrival at the registers of
its level, as the constraints of both levels state it (``at_mean_arrival``).
The slice's constraints (``constraints/mle_slice_func.sdc``) hold the slice to
its 471 ps by giving every port but ``rst_n`` the 705 ps outside (``rst_n``
500 ps), and the slice's sign-off configuration holds the constraints to
those figures.

Measured use
------------

The split was measured on the top's first routed netlist (the third build's
route, stopped after the first detailed-route iteration, with no repair
after global route) and the slice's second build, by the flat timing script
with extracted parasitics of both levels and propagated clocks (run record
*Third build of both levels*, reports ``runs/flat_timing_SS.txt`` and
``runs/flat_timing_FF.txt``). The worst core path through each slice copy
at SS, as the time it takes on its own side of the pin from the mean clock
arrival at that slice:

.. list-table::
   :header-rows: 1

   * - slice
     - top to slice, top side (705 ps)
     - slice to top, slice side (471 ps)
     - flat setup slack
   * - ``u_slice0``
     - 453 ps
     - 216 ps
     - +287 ps
   * - ``u_slice1``
     - 540 ps
     - 320 ps
     - +272 ps
   * - ``u_slice2``
     - 599 ps
     - 270 ps
     - +145 ps
   * - ``u_slice3``
     - 779 ps
     - 280 ps
     - +14 ps
   * - ``u_slice4``
     - 979 ps
     - 261 ps
     - -265 ps
   * - ``u_slice5``
     - 1,023 ps
     - 260 ps
     - -328 ps
   * - ``u_slice6``
     - 610 ps
     - 262 ps
     - +99 ps
   * - ``u_slice7``
     - 636 ps
     - 242 ps
     - +63 ps

The three slices at the far end of the south leg take more than the top's
705 ps, and S4 and S5 miss the period flat. Their worst inputs come from the
far station's registers over long spine nets that were buffered against the
placement's estimate (0.7 ns of wire delay and 2 ns of slew at S5's
``app_data`` pins in the global route). The slice side uses at most 320 ps
of its 471 ps. A slice pin has no transition limit in the slice's timing
view, so the repair after global route does not see those slews. Moving
150 ps of the slice's share to the top for S3 to S5, or a register stage in
the spine ahead of them, remains open. Ring ports reach at most 2,239 ps of
their 3,000 ps (``u_slice6``).

Inside the slices, flat hold at SS is up to 14.4 ps worse than the slice
alone (``u_slice5``), and at FF up to 15.3 ps, which takes S0, S1, S2, S3,
S5 and S6 below zero there (-12.9 ps at worst). The slice's own hold margin
at FF (2.4 ps) does not cover that difference.
