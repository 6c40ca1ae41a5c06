synth-r1: first synthesis counts and the choice of TAPS
=======================================================

The first synthesis of each level at the full size, with ``TAPS`` = 2, slow
corner, 7.324 ns, registers kept as written and every flop mapped to a
resettable flop that the scan swap later replaces:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area, um2
     - estimate in the plan
   * - ``rgc_lane`` (each of four)
     - 12,327
     - 1,987
     - 589,034 (385,067 of SRAM)
     - 17,000
   * - ``rgc_top`` (lanes as blocks)
     - 16,803
     - 4,181
     - 5,432,928 (lanes and SRAMs included)
     - 16,000

After scan swap, clock trees, repair and antenna diodes the placed counts
are 15,785 a lane and 23,824 in the top, 86,964 in all against the plan's
84,000. ``TAPS`` stays at 2: it is the only value in the accepted range of 1
to 2 that gives the 20 SRAMs of the specification, and the counts are
estimates that the design neither pads nor cuts toward. With ``TAPS`` = 1 a
lane would lose two SRAMs, one interpolator, one complex multiplier and the
tap sum, and the block would hold 10 SRAMs.

The lane's outline and the top's band were sized from these counts for 52%
start utilization (see the floorplan document).
