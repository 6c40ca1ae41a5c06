lane-r2: TopMetal1 straps at half the pitch
===========================================

This run tried the lane's TopMetal1 straps at 39 um in place of 78 um, so that
no cell rail runs more than 19.5 um to a strap of its net. The positions stay
a superset of lane-r1's, so the top's TopMetal2 straps at 78 um would still
lie on lane straps of the same net. The scan stitch no longer left the tied-off
scan output buffers behind (lane-r1), and the extra DRC rules were left out.

The top's testbench now passed its workload with the lane in place, so this
was the first run in which sign-off measured power and drop:

::

  PASS  bench        4 of 4 items passed
  PASS  power        3 of 3 items passed      power_mw=52.401
  PASS  ir           2 of 2 items passed      ir_drop_pct=0.039 (0.47 mV), limit 0.6
  SIGNOFF FAIL rgc_lane (not signed off): 26 passed; failed: coverage, mutants, record

The drop was far inside the limit, and much smaller than the flow's own
analysis of the same layout (3.5 mV at typical). The halved pitch had cost
routing room and slack: 326 gcell edges over the adjusted capacity against 10,
and setup slack fell from +0.646 to +0.256 ns. The worst path runs from the
BIST compare register through a NAND4 that drives 113 fF with a slew of
2.0 ns:

::

  6   89.1636  0.5673  0.5149  2.2565 ^ _21432_/X (sg13g2_buf_1)
  1  113.2108  2.0249  1.7760  6.8193 v remap4482/Y (sg13g2_nand4_1)
                                0.2564   slack (MET)

To settle whether the straps needed the finer pitch, the lane-r1 grid at 78 um
was built again in a folder of its own with the fixed scan stitch (lane-p78)
and judged by ``signoff run --only power,ir,slack``. It read 0.090% (1.08 mV)
at the same workload power, six times inside the limit, so the grid went back
to 78 um for lane-r3, where it matches the top's plan without change.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-r2 (39 um)
     - lane-p78 (78 um)
   * - static drop, VDD, typical corner
     - 0.039% (0.47 mV)
     - 0.090% (1.08 mV)
   * - power, workload
     - 52.40 mW
     - 52.56 mW
   * - setup slack, slow corner
     - +0.256 ns
     - +0.595 ns
   * - hold slack, fast corner
     - +0.041 ns
     - +0.073 ns
   * - gcell edges over adjusted capacity
     - 326 (472 tracks)
     - 5 (5 tracks)

coverage and mutants failed because the lane's bench entry runs the top's
workload alone, which never starts the lane's BIST controller nor saturates a
residual (lines 64.4%, branches 40.3%, mutants 18 of 30 and 4 of 20). record
failed because runs/signoff.csv had no row for the lane yet.
