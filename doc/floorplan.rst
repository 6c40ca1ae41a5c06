Floorplan, clock and power
==========================

The die holds four lane partitions around a horizontal band through its
middle, which holds the top's own logic and the master copy of the tables.
Every lane's port group faces the band next to the die centre, so the sample
exchange, the residual collection and the 160-bit write broadcast all meet
in one hub. This document derives the sizes and gives the clock and supply
structure. The layout scripts in ``flow/`` build it by query.

Lane partition
--------------

A lane is 1,520 x 824.04 um. Its four SRAMs (702.83 x 136.97 um, pins on the
bottom edge) sit in two rows of two along the north edge, flush with the
core's west and east edges, which leaves 104.5 um between the SRAMs of a
row. Both rows face south, toward the ports. The far row faces a logic strip
of 100 um that holds its read registers and reaches the main logic through
the gap in the near row. The main logic, about 440 um deep, lies along the
south edge.

The width follows from the SRAM rows and the top's strap pitch, and the
height from utilization. The first synthesis placed 641,400 um2 of cells
after the scan swap plus SRAMs, which at 52% needs 1,233,500 um2 of core:
216 rows of 3.78 um on a core 1,510.56 um wide, plus one row of margin above
and below.

All 310 signal pins are on Metal2 on the south edge at a 0.96 um pitch,
from x = 1,499.52 um westward to 1,200.96 um, so the group lies within 320
um of the south-east corner. The clock pin is 1.12 um wide with a free
track on either side. Lanes 0 and 2 stand 0.16 um off the top's Metal2
track grid and lanes 1 and 3 on it, and the wide pin lets the trunk's
double-width wire land inside it on either grid, so the router needs no
taper there. A lane routes signals on Metal2 to TopMetal1.

Top level
---------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 3,160 x 2,230.2 um
   * - margins, channels
     - 40 um on every edge, 40 um between lanes 0 and 1 and between 2 and 3
   * - lanes
     - ``u_lane0`` (40, 1,366.16) R0, ``u_lane1`` (1,600, 1,366.16) MY,
       ``u_lane2`` (40, 40) MX, ``u_lane3`` (1,600, 40) R180
   * - band
     - y = 864.04 to 1,366.16 um (502.12 um)
   * - master SRAM pairs
     - west at x = 226.08 um (tap 0), east at x = 2,231.09 um (tap 1); in
       each pair the upper SRAM faces down and the lower faces up onto a
       150 um strip
   * - hub
     - x = 928.91 to 2,231.09 um
   * - band utilization
     - 52.0% at the start (cells after the scan swap plus the four SRAMs)

The band height follows from the top's first synthesis in the same way as
the lane height. Lane origins lie 1,560 um apart in x, which is 20 strap
pitches, so every lane's TopMetal1 straps, mirrored or not, lie under one
TopMetal2 grid.

``ds_`` and ``us_`` pins are on Metal3 on the west edge of the band, ``res_``
pins on its east edge, and the register, reset and test pins on Metal2 on the
south edge near the south-west corner, with ``clk`` at (20, 0).

Clock
-----

``clk`` enters at the south-west corner. The trunk from the port to the four
lane clock pins runs on a non-default rule of twice the minimum width and
four times the minimum spacing, and the other nets of both levels' trees
that drive no register or SRAM clock pin at twice the minimum spacing; the
leaf nets keep the default, since under the rule one lane leaf ran half as
long again and over the clock slew limit. The trunk climbs the west margin beside the
register port's buses, which switch on ``reg_clk``. At twice the minimum
spacing the port's net and the first three levels coupled 33 to 72 fF each,
mostly to them, which put 1.1 ns between the early and the late arrival at
the tree's middle under the crosstalk check (run crosstalk-r1). The tree builder balances the top's registers against each lane's
insertion delay as its slow timing view states it (1.25 ns), so lane clock
pins are reached early and top registers late. The limits are 5.1 ns of
insertion from the ``clk`` port to any register and 0.7 ns of skew, both
measured flat over all five partitions by ``make check-clock``. ``reg_clk``
has its own small tree at the band's west end.

Inside a lane the tree's skew is bounded at 0.2 ns, since the lane's port
budgets count from the mean clock arrival.

Power
-----

A lane's grid is Metal5 horizontal straps (3 um wide, 14 um pitch), which
cross the SRAMs' Metal4 supply pins, and TopMetal1 vertical straps (4 um
wide, 78 um pitch). VDD straps are centred at 19 um plus multiples of 78 um
from the lane's west edge and VSS straps 39 um after each. The pattern is its
own mirror image, because 1,520 - 19 = 19 + 19 x 78. The TopMetal1 straps are
the lane's supply pins.

The top lays a 20 um TopMetal2 strap over every lane strap, from the north
margin to the south margin, and joins the two layers along the lane. The
straps of the two nets alternate every 39 um, so 19 um lie between them. The
40 um channel between the west and east lanes has a pair of 10 um straps of
its own, and the west and east margins a pair of 10 um. The widths are derived
below. At the peak load each lane draws 68 mW through these straps. Each margin
holds two buses, TopMetal1 and TopMetal2 stacked, 16 um wide: an outer one
along the die edge and an inner one next to the lanes, whose TopMetal2 is cut
wherever a strap of the outer net crosses it. VSS is the inner bus in the south
margin and VDD in the north, so that each net carries that cut in one margin
only (run grid-r1). In the band the top adds TopMetal1 straps of its own under
the TopMetal2 straps, feed straps of 2.4 um between them (every 16 um of each
net over the span of the lanes' port groups, where the hub's logic is densest,
every 20 um elsewhere in the hub and every 40 um elsewhere in the band), and
Metal5 straps over the master SRAMs. Along every rail of the band the top's
TopMetal1 then runs across instead: a 2 um strap over the rail's whole length,
of the rail's net, joined by a TopVia2 array to every TopMetal2 strap of its
net that it crosses, and by the via stacks at the feed and lane strap
positions to its rail. On the ten rails next to each lane edge, over the span
of the lanes' port groups, a further via stack stands halfway between each
two, since the lane input buffers and diodes stand packed at the pins there
and a rail carried their current 15.5 um to its stack (78.5% of the derated
limit on one placement, run grid-r5). The upright TopMetal1 straps keep only
their parts over the master SRAMs, where they join the SRAMs' grid, and in
the margins. The TopMetal2 straps' potentials in the middle of the die differ
along its width, since each carries its lanes' current from the margins, and
the straps along the rails carry the current between them in place of the
rows of cells (run grid-r3).
Signals stop at TopMetal1, so TopMetal2 carries only supply and keeps 5 um
from every wide line (TM2.bR).

The straps along the rails once ran only across the hub, between the two
master pairs, with Metal5 ties on every third pair of rails elsewhere. Each
master pair's strip and the rows between a pair and the lanes run on past the
pair's edge, and their cells then drew current along the rails from the ends
of the hub's straps: 69.6% of the derated limit at 1.25 times peak where the
hub's straps began, on the second placement of one grid, and 124.3% above the
east pair on the release placement of a grid whose straps ran on through the
strips alone (run grid-r5). With a strap over the whole length of every rail
there is no end for the rows to draw from, and the Metal5 ties are left out.

TopMetal2 strap width
~~~~~~~~~~~~~~~~~~~~~

The straps over the lanes take most of the die's TopMetal2, so their width
sets both the top's drop and TopMetal2's global density, which the kit limits
to 70% of the die (TM2.d). The figures below are from the release 1.4 layout
with 30 um straps and from the runs of grid-r4.

* Current. Each rail carries 325.5 mA at peak (390.6 mW at 1.2 V). A lane
  draws 56.7 mA (68.07 mW) through its 20 TopMetal1 straps of each net,
  2.84 mA a strap, taken along its 824 um. The TopMetal2 strap above also
  carries the lane on the other side of the band and its part of the band:
  7.75 mA on average, and up to 20 mA next to a tap (sign-off's current file).
* Drop along a strap. TopMetal2 has 0.0145 ohm a square (sign-off's value),
  so a strap w um wide has 0.0145/w ohm per um. VDD is the inner bus in the
  north and enters the straps mostly there, so a VDD strap carries its current
  from one end. With the average current, the drop to the band's far edge is
  0.0145/w x (824 um x (7.75 - 1.42) mA + 502 um x (4.91 - 1.18) mA), that is
  103/w mV, or 3.4 mV at 30 um. Along the strap above the worst cell of release
  1.4 (x = 1,853 um) the current file gives 4.3 mV of its 9.64 mV (0.803%);
  the other 5.3 mV lie in the taps, the buses and the band's own grid.
* Width from the share. With the strap's part scaled by 30/w, the worst drop
  is 5.3 + 129/w mV. The top's aim of 1.1% (13.2 mV) allows w down to
  16.3 um, and its share of 1.2% (14.4 mV) down to 14.2 um.
* Density. TopMetal2 covered 76.5% of the die at 30 um, 62.2% at 24 um and
  52.4% at 20 um (merged area of the GDS, run grid-r4), about 2.4 points for
  each um: 65% allows w up to 25 um.
* Current density. The busiest strap carries 25 mA at 1.25 times peak, which
  needs 2.6 um at 9.6 mA/um.
* Rows. The band's rows join the straps of a net through their cells and carry
  current between straps whose potentials differ, and narrower straps differ
  more. The channel pair, fed straight from the north taps above it, draws the
  hub's current towards it.

So the straps over the lanes are 20 um, which leaves the chip's own TopMetal2
room, and the channel pair is 10 um, narrowed from 15 um in the same ratio:
with the lane straps narrowed alone, the pair, under the north taps, drew more
of the hub's current along the hub's top rows, up to 71.5% of the derated
limit on a second placement (run grid-r4). The grid is built at these widths
in the floorplan, and the layout is placed, routed and timed with the grid
that it ships with. Release 1.5 and 1.6 built 30 um and 15 um straps in the
floorplan and narrowed them on the routed layout, since any change to the
floorplan's database moved the placer's result and grids built at 20 um
reached 72.0% to 102.5% of the derated limit on one placement or the other
(run grid-r4). With the straps along every rail and the extra via stacks
next to the lanes' port groups, the grid built once keeps the worst Metal1
share at 56.8% on the release placement and 66.0% on a second placement at
density 0.72, and the busiest tap, now the north tap at 5/6 of the die
width, at 83.7% (run grid-r5 and run release-2.0). The drop comes out at
0.870% (VDD) and 0.670% (VSS) at peak against the 1.2% share, under the
derivation's estimate, since narrower straps also shift current onto the
buses and the other straps.

Each rail has five TopMetal2 taps, 12 um wide:

.. list-table::
   :header-rows: 1

   * - rail
     - north edge (x, um)
     - south edge (x, um)
   * - VDD
     - 506.67, 1,560, 2,613.33
     - 770, 2,350
   * - VSS
     - 546.67, 1,600, 2,653.33
     - 810, 2,390

The static drop at peak power is shared between the levels: 1.2% for the top
from the taps to the lane pins and 0.3% inside a lane, 1.5% together, so
1.875% at 1.25 times peak. The first split was 0.9% and 0.6%. The lane's grid
drops 0.119% at peak (run release-1.4), while the top's straps needed 76.5%
TopMetal2 density, over the kit's 70% maximum, to stay within 0.9%, so the
share that the lane does not use moved to the top. The limit is 2% at 1.25 times peak. Current density
is held to 60% of the technology LEF's DC limit in every supply wire and
via.
