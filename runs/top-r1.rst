top-r1: outline at 52%
======================

The top's trial placement had used a provisional lane of 1,520 x 900 um and a
band of 440 um. The lane's first synthesis fixed its outline at 1,520 x 824.04
um, so the band was sized again from the top's own first synthesis with the
lane's timing views. After the floorplan's tie cells and the scan swap the top
placed 20,635 cells of 439,310 um2, and with the four master SRAMs (385,067
um2) that needs a band of 1,586,400 um2 at 52%, or 502 um across the 3,160 um
width. The die is then 2,230.2 um high, which is 590 rows of 3.78 um, so that
the core ends 37.8 um inside both the north and the south edge.

Each master SRAM pair is centred on the band with a strip of 150.31 um, which
leaves 39.4 um of band below it and 38.5 um above it, open for cells. The tap
points at 1/6 and 5/6 of the width are rounded to 0.01 um, since 526.667 um
would put the tap edges off the 5 nm grid.

::

  Floorplan: die 3160.00 x 2230.20 um, lanes 1520.00 x 824.04 um, channel 40.00 um, band 864.04 to 1366.16 um
  Floorplan: master SRAM pairs at x 226.08 and 2231.09 um, strip 150.31 um, 39.38 um below and 38.49 um above, hub 928.91 to 2231.09 um
  ok   band utilization at the start 51.9%
  ok   VDD taps: south 770.00 (12 um), south 2350.00 (12 um), north 506.67 (12 um), north 1560.00 (12 um), north 2613.33 (12 um)
  ok   VSS taps: south 810.00 (12 um), south 2390.00 (12 um), north 546.67 (12 um), north 1600.00 (12 um), north 2653.33 (12 um)
  check_top_floorplan: pass

.. list-table::
   :header-rows: 1

   * - figure
     - trial placement
     - top-r1
   * - lane outline
     - 1,520 x 900 um (provisional)
     - 1,520 x 824.04 um
   * - band
     - 440 um
     - 502.12 um
   * - die
     - 3,160 x 2,320 um
     - 3,160 x 2,230.2 um
   * - lane origins (x)
     - 40 and 1,600 um
     - 40 and 1,600 um
   * - master SRAM strip
     - 146.53 um
     - 150.31 um
   * - band utilization at the start
     - not measured
     - 51.96% (cells and SRAMs over the band)

The rows lie on the die's 3.78 um grid, and the lane edges do not, so the band
holds 132 whole rows (498.96 um); the utilization is counted over the band's
full height, as check_top_floorplan counts it. The outline was sized from the
lane views of the lane's second layout. A later synthesis moves the start
figure a little: it read 51.8% to 52.0% over the runs that followed.
