grid-r1: narrower TopMetal2 straps for the kit's density maximum, and the margin buses
=======================================================================================

The release layout's TopMetal2 covers 83.4% of the top's die, over the kit's
global maximum of 70% (TM2.d), because the straps over the lanes are 33 um
wide at a 39 um pitch (runs/decks-r1.rst). These runs looked for a grid with
narrower straps that keeps the top's drop to the lanes within its 0.9% share
at the peak load. None was found; the release grid stays, and the density
item stays open.

All layouts below are the release netlist with only the top's grid changed
(``flow/rgc_top/pdn.tcl``); the band's placement and timing came out the same
as the release's. Each was judged by sign-off's own drop analysis, ``signoff
run signoff/rgc_top.toml --only ir`` in an ``--out`` folder of its own, at the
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

What this leaves
----------------

- The drop analysis models each drawn rectangle on its own: on B the same
  metal drawn with more rectangles read the same drop, and one rectangle
  across a gap changed it by half. Physically a 12.8 um neck of TopMetal2 past
  a tap is worth about 0.03 ohm. The release grid, whose stacked buses the
  analysis handles with vias all along, was kept, and its figures are the
  sign-off figures.
- TopMetal2 density at the top stays at 83.4% against 70%, listed open in the
  README. A way not tried: VDD and VSS taps of a pair in the other order at
  one end of each margin cannot help (one bus segment always lacks a tap),
  but a TopMetal1 bridge of VDD under each VSS tap, with the VSS tap joined
  to its bus through the neighbouring VSS strap, would give the cut segments
  a via-joined path like the release's inner bus.
