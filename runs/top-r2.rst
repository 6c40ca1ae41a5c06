top-r2: scan chains by clock domain
===================================

The shared stitch script cut every scan flop into SCAN_CHAINS chains. The top
needs chains 8 to 10 on clk and chain 11 on reg_clk, so the script now takes
SCAN_DOMAINS, a clock port for each group of chains, and finds each flop's
domain by walking its clock pin back through buffers and clock gates to a
port. A synchronizer's first stage (SCAN_SYNC_FIRST) is stitched right before
the flop that it feeds, so that in shift mode it still feeds only its second
stage and no chain ends on it. Where a chain takes a scan output, the buffers
and tie cell that held the port low are removed back to the tie. The lanes are
macros and stay out; their chains 0 to 7 are wired in the RTL.

The lane's behaviour was checked by placing the lane twice in scratch folders,
once with the script before this change and once after. While the lane flow
still removed the tie-off buffers in a script of its own, both placed databases
were the same file:

::

  3_1_place_gp_skip_io               0             61 1bacd0aa935ebfe465ef   (before)
  3_1_place_gp_skip_io               0             62 1bacd0aa935ebfe465ef   (after)
  3_5_place_dp                       0            154 f4dfdb6e10c840449f77   (before)
  3_5_place_dp                       1            155 f4dfdb6e10c840449f77   (after)

The lane flow now leaves that removal to this script. Placed again that way,
the old and the new script give the same two chains flop for flop (993 and 994
flops, each from its scan_in to its scan_out), and the databases differ only
by the two buffers and the tie cell that the new script removes.

The first top run with the new chains stitched 4,140 flops of 4,181. The
floorplan's timing repair runs before the scan swap and had sized 41 broadcast
registers up to sg13g2_dfrbp_2, which the swap did not know, so they stayed
plain flops outside every chain. The top's SCAN_FLOP_MAP now pairs
sg13g2_dfrbp_2 with sg13g2_sdfrbp_2 as well.

::

  scan swap: 4181 flops replaced
  scan stitch: 4 chains, chain 8 1366 flops, chain 9 1366 flops, chain 10 1367 flops, chain 11 82 flops

.. list-table::
   :header-rows: 1

   * - figure
     - first stitched run
     - top-r2
   * - flops swapped
     - 4,140 of 4,181
     - 4,181 of 4,181
   * - chains 8, 9, 10 (clk)
     - 1,352, 1,353, 1,353
     - 1,366, 1,366, 1,367
   * - chain 11 (reg_clk)
     - 82
     - 82

The clk chains differ by one flop. Chain 11 holds the whole reg_clk domain, so
it cannot be balanced against them. The repair after placement gave scan_en a
buffer tree of 4,195 loads, at most 8 on any net and 24 buffers deep. The
lane's own flow may have the same sizing before its swap, which this run did
not look at. No shift simulation through the new chains was run here.
