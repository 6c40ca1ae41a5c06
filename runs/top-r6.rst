top-r6: first sign-off of the routed top
========================================

The first routed top (floorplan to GDS in 73 s on 8 threads) went to a full
sign-off run, which was stopped during mutants once the layout checks had
read it, since four of them had found faults of the flow:

::

  FAIL  antenna      0 of 1 items passed
        fail nets: 71 nets break an antenna rule: net3983 on Metal4 at u_lane1/tw_data[93] (ratio 239.52, at most 200.00), ...
  FAIL  slack        65 of 69 items passed
        fail setup/func/slow_1p08V_125C: -0.047033 ns, u_tables.u_delta.corr_q[1][1]$_DFF_P_/Q_N to u_tables.u_delta.lower_q[1][19]$_DFF_P_/D
        fail setup/shift/slow_1p08V_125C: -1.3702 ns, rst_n to u_tables.u_lfsr.u_gate.u_cell/GATE
        fail recovery/shift/slow_1p08V_125C: -1.0762 ns, rst_n to u_align.history[330]$_DFF_PP0_/RESET_B; 109 of 1198 endpoints miss
  ERROR ir           1 of 2 items passed
        error drop/VDD: power.sources: ['TopMetal2', 506.67, 2211.2] lies on no wire of VDD

The antenna faults were all on the broadcast and sample nets into the lanes'
input pins, whose gate area and inner metal the lane's abstract states. The
flow's own check after routing had found none. Each lane input now gets an
sg13g2_antennanp beside its pin before global routing (1,108 diodes).

The flow held test_mode at 0, so it never timed the resets through the
synchronizer bypass, and in shift mode that path ran through 16 buffers of a
reset tree built for the synchronizer's output. The flow's SDC now leaves
test_mode free, bounds both resets on every path as shift mode does, and
drops only test_mode's own paths. Repair also keeps 0.1 ns of setup in hand,
since sign-off's extraction read the worst delta path 0.07 ns slower than the
flow's.

The supply buses in the north and south margins take whichever rail order
leaves the fewest lane straps stopped by a tap, and the lane's new straps
changed that order in the north, so the VDD point given at the inner bus's
height fell on a VSS tap's gap. The sources now lie within the outer bus's
height, which every tap of either rail crosses.

The same layout also had the 41 unswapped flops of top-r2, which no sign-off
check names: equivalence and the rest compare functional mode alone.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top
     - top-r6
   * - setup slack, flow, slow corner
     - +0.021 ns
     - +0.459 ns
   * - hold slack, flow, fast corner
     - +0.062 ns
     - +0.047 ns
   * - cells (no fill), area
     - 22,744, 465,684 um2
     - 23,963, 474,945 um2
   * - lane input diodes
     - 0
     - 1,108
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

The lane's views were written again during this work (the lane's straps went
from a 39 um back to a 78 um pitch), and the top was rebuilt on the new ones.
What the second sign-off run found is in top-r7.
