decks-r3: the kit's extra DRC rules on the tops of releases 1.2 and 1.3
========================================================================

The extra rules ran on the top's GDS of release 1.2 (commit b3ae57f, its
release build) and of release 1.3 (below), each with ``make decks-top`` in a
checkout of the release and its own ``--out`` folder. Release 1.2's run had
been started on one job and ended with the session; the second try used
eight jobs (``signoff run ... -j 8``, now the default ``DECKS_JOBS`` of
``flow/decks.mk``), with which sign-off splits the deck into parts that run
side by side.

Release 1.2
-----------

::

  PASS  drc          3 of 3 items passed, 3438 s
          note: black boxes, not checked inside: rgc_lane (passed in build/signoff/rgc_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The 30 um TopMetal2 straps meet Slt.c.TM2, which failed on every strap of
release 1.0 (run decks-r2). Density is judged by the kit's density deck on
its own (runs/decks-r1.rst, runs/release-1.2.rst).

The deck's report also holds 17 Metal4 minimum-area markers (M4.d), at
y = 861.4 to 862.5 um and 1,367.3 to 1,368.8 um, just inside the lanes'
edges that face the band; sign-off does not count them, since they lie in
the lanes, which it takes as black boxes. Three were looked up in the GDS
files: in the GDS that sign-off checks, each is a lone 0.2 x 0.29 um Metal4
box at the top level; in the top's own GDS the same box is the Metal4 pad of
one of the lane's Via3 cells, covered by a Metal4 wire of the lane (for
example the wire at x = 1,426.56 um in the lane's coordinates), so the box is part of a longer shape there. Sign-off's black
box takes the lane's own wires out and leaves the shapes of its via cells,
which the lane's GDS keeps in cells of their own. The lane passed the same
rules on its own GDS (run decks-r1). The other 14 markers were not looked up.

Release 1.3
-----------

On the top's GDS of release 1.3 (commit 73e66ed, six jobs, while the release
sign-off ran beside it)::

  PASS  drc          3 of 3 items passed, 3746 s
          note: black boxes, not checked inside: rgc_lane (passed in build/signoff/rgc_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The report holds 29 markers inside the lanes, at their edges that face the
band (y = 861.4 to 863.3 um and 1,366.9 to 1,368.8 um): 27 of M4.d and 2 of
M3.d, none of which sign-off counts. Four were looked up in the GDS files.
The two M4.d markers are Metal4 pads of the lane's Via3 cells under Metal4
wires of the lane, as on release 1.2. Each M3.d marker is a lone 0.52 x 0.2
um Metal3 box in the GDS that sign-off checks; in the top's own GDS the same
box is a Metal3 patch of the lane that the Metal3 pads of two of the lane's
via cells (Via2 and Via3) overlap, at x = 1,772.16 um for the first. The
other 25 were not looked up, nor why there are 29 here against 17 on
release 1.2, whose lane layout is the same.
