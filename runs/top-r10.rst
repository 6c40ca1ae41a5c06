top-r10 to top-r14: the hub's rail current, the reset bypass into the lanes, and corner wire estimates
======================================================================================================

These runs rebuilt the lane and the top after the BIST compare change (each
memory's read data compared beside it and registered, commit 36711b4) and
took the top's grid, its reset constraint and its repair estimates in turn.
Each was judged with sign-off's ``timing``, ``power`` and ``ir`` groups in an
``--out`` folder of its own, on a lane that had passed a whole sign-off run
(so that each lane counts with its own 53.5 mW), and with the project's power
grid and flat timing checks.

Reset bypass into the lanes (top-r10)
-------------------------------------

The flow timed the top's part of the shift-mode reset, from ``rst_n``
through the synchronizer bypass to each lane's ``rst_n`` pin, against the
lane's view. The view checks that pin against the lane's clock pin, which
credits the lane's own clock latency (1.42 ns at the slow corner, the view's
``max_clock_tree_path``) against the path, so repair left it as a chain of
``buf_1`` and ``buf_2`` cells. The flow's SDC now bounds ``rst_n`` to the lane
pins at 5.7 ns, 7.3 ns less that latency and 0.2 ns for extraction. Flat
shift-mode setup of the path went from +0.233 ns (signoff-r3) to +0.935 ns,
and it is no longer the worst shift-mode path (+0.893 ns at the LFSR's clock
gate in top-r12).

Corner wire estimates (top-r11, top-r12)
----------------------------------------

With 0.3 ns of setup in hand instead of 0.1 ns (top-r11), the LMS step from
``MU`` into the delta shifters went from +0.075 to +0.419 ns, but the master's
new per-memory BIST compare read -0.272 ns at sign-off against more than
+0.25 ns in the flow:

::

  u_tables.u_mbist.expect_compare[0] -> u_tables.u_mbist.a_mismatch[0]   -0.272 ns
    fanout5639/X  sg13g2_buf_1   180 fF  slew 1.135 ns  0.898 ns
    _26931_/Y     sg13g2_a221oi_1 89 fF  slew 1.768 ns  1.518 ns

The compare's nets run along the SRAM's 700 um pin edge behind small
drivers. The flow's repair estimated every corner with the platform's
nominal wire capacitance, while sign-off extracts the slow corner at 1.12
times it and the fast corner at 0.88 times, and at slews over 1 ns that
difference is worth half a nanosecond. The post-CTS and global-route repairs
of both levels now scale the platform's estimates per corner
(``flow/scripts/corner_rc.tcl``). In top-r12 sign-off read +0.446 ns of
setup at the top and +0.834 ns in the lane.

Rail current in the hub (top-r13, top-r14)
------------------------------------------

In the band the Metal1 rails were fed only where a lane-aligned TopMetal1
strap crosses them, one of each net every 78 um, and a rail in the hub
carried the current of up to 42 um of the densest logic. A first try put one
feed strap between each pair of straps of a net, joined to a neighbour by
TopMetal1 bars, and left 64% (VDD) and 76 to 86% (VSS) near the die centre,
where the channel's own strap pair leaves no room for bars. The grid now has:

- TopMetal1 feed straps 2.4 um wide, every 20 um of each net across the hub
  and every 40 um elsewhere in the band (147 in all), 4 um clear of every
  other strap. At 3 um the grid generator dropped 32 of 148 straps without a
  message.
- Seven rows of 2 um Metal5 ties, each over a rail of its own net and clear
  of the master SRAMs, which take in the Metal5 pads of the rails' via
  stacks and so join the feeds to the TopMetal2-fed straps. Ties defined in
  the grid generator's own grid blocked the via stacks beside them (PDN-0179,
  channels on Metal1), so they are drawn after it. With 2 um feeds the
  stacks' TopVia1 had one cut where a 2 um tie needs two (MINIMUMCUT,
  473 router markers in top-r13), hence 2.4 um.

Figures at 1.25 times the workload's peak, worst share of the derated limit:

.. list-table::
   :header-rows: 1

   * - layout
     - Metal1 rails, VDD / VSS
     - Metal1 cell pins, VDD / VSS
     - top drop, VDD / VSS
   * - signoff-r3
     - 66.6% / 68.8%
     - 81.5% / 70.3%
     - 1.011% / 0.787%
   * - top-r12 (one feed between straps, bars)
     - 64.1% / 76.2%
     - 64.7% / 86.2%
     - 1.006% / 0.788%
   * - top-r14 (the committed grid)
     - 55.2% / 64.0%
     - 53.7% / 98.8%
     - 1.006% / 0.789%
   * - top-r14 grid, second placement at density 0.72
     - 64.1% / 76.3%
     - 72.6% / 90.9%
     - 0.996% / 0.784%

The Metal1 rail figure is at or under 70% on the committed layout and 76.3%
on the second placement. The highest figures no longer follow the grid: the
solver joins many cells' current at a few nodes of a rail, and its segments
next to such a node carry that sum. A case worked by hand from the power
analysis's instance currents: on the second placement the worst VSS rail
segment, 1575.38 to 1576.69 um at y = 1338.12 um, carries 0.161 mA at peak in
the solver, while its neighbours on either side carry 0.004 and 0.0002 mA.
The rail between the VSS straps at 1564.5 and 1588 um holds only two flops
that draw current (``u_tables.u_context.g_stage[0].data[36]`` and
``data[37]``, 22.8 uW together), so with both ends fed the rail carries at
most 0.019 mA there, 8.8% of the derated limit at 1.25 times peak. The
figures above are still judged as the check reads the solver, so the second
placement's 76.3% stands as a miss of the 70% aim, and the cell-pin figures,
which the same lumping sets, stand as measured.

Timing of the committed grid (top-r14, sign-off's extraction)
-------------------------------------------------------------

::

  func  slow setup +0.307 ns   fast hold +0.065 ns
  shift slow setup +0.948 ns   fast hold +0.065 ns
  power 305.1 mW (239.6 mW in macros), IR drop 0.805% (VDD)

Global routing ended with one track of overflow on one gcell edge and the
router with no markers. Not run on these layouts: DRC, LVS and the bench on
the netlists, which the full sign-off run covers.
