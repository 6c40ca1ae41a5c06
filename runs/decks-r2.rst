decks-r2: the kit's extra DRC rules on the release top
======================================================

The extra rules ran on the top of release 1.0 (``make decks-top`` in a
checkout of commit 31238b0, on its release build, one core). Release 1.1
has the same top layout: its DEF is byte for byte release 1.0's, and its GDS
differs only in the names of the lane's own via cells, which an XOR of the
two GDS files (``strmxor``, deep mode) confirmed with no difference. The
lane passed the same rules on its release layout (run decks-r1).

::

  FAIL  drc          3 of 4 items passed, 10994 s
          fail rule/Slt.c.TM2: 78 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (59.00, 1115.10) in rgc_top, (137.00, 1115.10) in rgc_top, (215.00, 1115.10) in rgc_top and 75 more
          note: black boxes, not checked inside: rgc_lane (passed in build/signoff/rgc_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The 78 markers are the top's TopMetal2 straps over the lanes, 33 um wide
where the kit allows 30 um without slits. The straps were widened from 20 um
(signoff-r1, which passed these rules) to 30 um in signoff-r4 and to 33 um
for the release, to keep the top's drop to the lanes within its share at the
peak load (runs/top-r10.rst, runs/release-1.0.rst). Sign-off's release run
leaves the extra rules out at this size, so its PASS does not show the rule.

The deck also drew 24 Metal4 minimum-area markers (M4.d) just inside the
south edge of lanes 0 and 1, at y = 1,366.9 to 1,368.8 um. Sign-off takes the
lanes as black boxes and did not count them, and they were not examined
further.

What it leaves
--------------

The release top breaks Slt.c.TM2 on every lane strap. Straps of 30 um
meet the rule but took the drop to 0.917% (signoff-r5), and a grid of 30 um
straps with other margin buses read 1.061% on VSS (run grid-r1, layout G).
Slits in the 33 um straps, on the kit's TopMetal2 slit layer, would meet the
rule and take the straps' metal down, which raises their drop by about as
much. The fault stays open for the next layout, listed in the README.
