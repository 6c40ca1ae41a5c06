grid-r1: narrower TopMetal2 straps for the kit's density maximum, and the margin buses
=======================================================================================

The release layout's TopMetal2 covers 83.4% of the top's die, over the kit's
global maximum of 70% (TM2.d), because the straps over the lanes are 33 um
wide at a 39 um pitch (runs/decks-r1.rst). These runs looked for a grid with
narrower straps that keeps the top's drop to the lanes within its 0.9% share
at the peak load. Seven layouts (A to G) with straps of 26 or 30 um and new
margin buses each left one net or both over the share. Then the kit's extra
rules found the 33 um straps over the 30 um allowed without slits (run
decks-r2), and two layouts (H and I) kept the release's buses with 30 um
straps. I kept both nets within the share and is the top's grid since commit
b3ae57f; its TopMetal2 density, though lower, is still over 70%.

All layouts below are the release netlist with only the top's grid changed
(``flow/rgc_top/pdn.tcl``), and their power stayed within 1 mW of the
release's. Each was judged by sign-off's own drop analysis, ``signoff run
signoff/rgc_top.toml --only ir`` in an ``--out`` folder of its own, at the
stress stimulus's full-traffic window (391 mW).

Where the drop comes from
-------------------------

On the release layout VDD drops 10.6 mV (0.881%) and VSS 6.9 mV (0.572%),
both nets with the same taps and straps. The difference is in the margin
buses: each margin stacks an outer bus (VSS) and an inner bus (VDD) on both
TopMetal1 and TopMetal2, and the inner bus's TopMetal2 is cut wherever a VSS
strap crosses it on its way to the outer bus, 40 times a margin, so VDD's
current runs along the margin mostly on TopMetal1.

OpenROAD's drop analysis with the instance powers of the release sign-off
run, on copies of the release layout database with the supply wires edited
(scratch runs, not part of the flow), gave:

.. list-table::
   :header-rows: 1

   * - supply wires
     - VDD drop
     - VSS drop
   * - release (33 um straps)
     - 0.881%
     - 0.572%
   * - straps cut to 26 um (TopMetal2 about 67%)
     - 0.976%
     - 0.664%
   * - 33 um, and the inner bus's TopMetal2 made whole (not buildable: the VSS straps cross it)
     - 0.734%
     - 0.572%
   * - 26 um, inner bus whole (not buildable)
     - 0.832%
     - 0.664%
   * - 26 um, inner bus cut only 10 to 24 um wide at each crossing (VSS strap necked)
     - 0.951%
     - 0.615 to 0.802%

A whole VDD bus would allow 26 um straps, and a shorter cut in it gives next
to nothing, so the buses were redrawn with one net on each layer.

Layouts with one bus per layer
------------------------------

Each margin got VDD on TopMetal2 and VSS on TopMetal1 over the whole margin,
so that neither bus is crossed by the other net's straps: the VDD straps run
into the VDD bus, each VSS strap ends over the VSS bus and TopVia2 joins them,
and the VSS taps are TopMetal2 pads on the VSS bus at the die edge. The VSS
taps then cut the VDD bus, two or three times a margin, and the VDD bus passes
each one on its inner side. Straps 26 um wide; TopMetal2 density 66.7%
(``make density-top`` on the first layout).

.. list-table::
   :header-rows: 1

   * - layout
     - margin geometry
     - VDD drop
     - VSS drop
   * - A
     - VDD bus 1 to 30 um from the edge, 9 um past each VSS tap; VSS straps over the VSS bus for 3 um (one row of TopVia2, 13 cuts)
     - 0.940%
     - 1.073%
   * - B
     - VSS straps 10 um over the VSS bus (four rows, 52 cuts); VDD bus 12.8 um past each VSS tap, the two VSS straps nearest each tap stopped at the core edge
     - 0.971%
     - 0.837%
   * - C
     - one unbroken 6 um VDD strip across the margin above the VSS taps, with VDD pieces below it between the taps; VSS straps widened to 42 um over the VSS bus (three rows, 63 cuts)
     - 0.968%
     - 1.009%

On B, the same scratch analysis with the VDD bus drawn across the VSS taps
(not buildable) read 0.515% for VDD; a VDD bus whose pieces between the VSS
taps were joined by wider necks or extra pieces above the taps read 0.971%
every time. In each of A to C the east lanes were worse than the west ones
(VDD 9.9 to 10.7 mV against 5.8 to 7.1 mV on B): with each VSS tap 40 um east
of its VDD tap, the bus segment east of the last VSS tap of a margin has no
VDD tap of its own.

Layouts with a TopMetal1 strip under each bus
---------------------------------------------

The analysis carried current well through TopVia2 and through whole
rectangles, so the next layouts gave each net a TopMetal1 strip that runs
unbroken along the margin (G is the last of them, with straps of 30 um): VDD's along the die edge (1 to 13 um), under its
TopMetal2, and VSS's on the core side (18 to 38 um), with the VSS straps
reaching over it and joined by TopVia2.

.. list-table::
   :header-rows: 1

   * - layout
     - margins
     - VDD drop
     - VSS drop
   * - D
     - a TopMetal2 foot from each tap to the nearest VSS strap, which runs down to the die edge as a column over the VDD strip
     - 0.610%
     - 1.326%
   * - E
     - a TopMetal2 pad 29 um deep over the VSS strip, joined to it by TopVia2
     - 0.704%
     - 1.991%
   * - F
     - as E, with the VSS straps within 5 um of a tap ended at the core edge
     - 0.698%
     - 1.415%

   * - G
     - 30 um straps; VDD's bus along the die edge on both layers (1 to 13 um), VSS's TopMetal1 strip with TopMetal2 over it between the VDD straps that cross it (18 to 38 um); VSS taps as in F
     - 0.657%
     - 1.061%

VDD met its share on all four, with the TopMetal1 strip carrying it past the
VSS taps. VSS did not. On D the north-east tap, joined to its column through
a foot that overlaps both, delivered about 2 mA, and on E two taps delivered
about 2 mA each, those whose pads a VSS strap end overlapped: the analysis
found no path from the pad (and, under one, no TopVia2). On F every tap delivered its share (60
to 140 mA in its stretch of the margin), and VSS still read 1.415%: 20 um of
TopMetal1 along the margin carries too little, where the release's outer bus
has 16 um each of TopMetal1 and TopMetal2 stacked. G gave VSS TopMetal2 over
its strip between the VDD straps, as the release does for VDD, and read
1.061% even with 30 um straps.

Straps of 30 um with the release's buses
-----------------------------------------

The kit's extra rules then found the release's 33 um straps over the 30 um
that TopMetal2 may have without slits (run decks-r2), so the last two layouts
kept the release's stacked buses and took the straps to 30 um.

.. list-table::
   :header-rows: 1

   * - layout
     - margins
     - VDD drop
     - VSS drop
   * - H
     - as the release (VDD the inner bus in both margins), with the channel's pair widened from 10 to 15 um
     - 0.936%
     - 0.561%
   * - I
     - as H, with VSS the inner bus in the south margin and VDD in the north
     - 0.850%
     - 0.593%

The inner bus's TopMetal2 is cut at every strap of the other net, so on H
VDD carried that handicap in both margins and VSS in neither. On I each net
carries it in one margin, and both stay within the share with 30 um straps.
Layout I is the new grid (commit b3ae57f). Its TopMetal2 still covers more
than 70% of the die.

What this leaves
----------------

- In a 40 um margin, one net's bus is whole on both layers and the other's is
  cut wherever the first net's straps or taps reach their own bus. Every
  layout that cut a bus on TopMetal2 alone, or joined pieces of one net's
  TopMetal2 side by side, read far more drop than the metal suggests: on B the
  same metal drawn with more rectangles read the same drop, one rectangle
  across a gap changed it by half, and on D and E the taps whose TopMetal2
  overlapped other shapes of their net carried next to nothing. Physically a
  12.8 um neck of TopMetal2 past a tap is worth about 0.03 ohm. Sign-off
  judges each layout by these figures all the same. The release grid, whose
  stacked buses the analysis handles with vias all along, was kept, and
  layout I keeps it with 30 um straps.
- The kit's extra rules on the release top (run decks-r2) found a second
  fault of the 33 um straps: the kit allows TopMetal2 up to 30 um wide
  without slits (Slt.c.TM2), and all 78 lane straps are wider. G, H and I
  have 30 um straps and meet that rule by construction; I also meets the
  drop share. Slits (TopMetal2 slit shapes, at most 20 um long, 1 um inside
  the metal and 1 um from TopVia2) would take metal off the density, but also
  out of the straps, whose drop is near its share.
- TopMetal2 density at the top stays over 70% (83.4% on the release layout),
  listed open in the README. Putting the taps of a pair in the other order cannot help, since one
  bus segment of the TopMetal2 net always lacks a tap. F's VDD side with the
  release's VSS side would need VDD's TopMetal1 strip where the release's
  outer VSS bus has its TopMetal1. Wider margins would allow both, but the die
  outline and the lane positions are fixed.
