release-1.1: the clean-checkout build and the release sign-off
===============================================================

Release 1.1 is commit 1b4094e. It has the layouts of release 1.0 and mends
two faults of its build:

- the top's GDS drew 15 via cells twice, since the top's stream and the
  lane's merge copy both defined them (``scripts/gds_merge_view.py`` now
  gives the lane's own cells the lane's name as a prefix);
- each ``make`` call streamed the top's GDS again and so redid the ECO stage,
  and ``make handoff`` after a built top redid the top's layout (the top's
  flow takes the flow's KLayout check as done, as the lane's does, and the
  lane's views are copied over only where their content changed).

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record``
(eight threads), which wrote runs/signoff.csv with the same content as the
committed one. In the same checkout, ``signoff run signoff/rgc_lane.toml
--release`` and then ``signoff run signoff/rgc_top.toml --release`` followed.

Times: build to GDS, ECO stage, views and hand-off 517 s; the recorded
sign-off of both levels and the own checks 1,740 s in all; the release
sign-off of the lane 260 s and of the top 559 s.

Verdicts
--------

::

  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        69 of 69 items passed, 110 s
  PASS  ir           2 of 2 items passed, 347 s
  PASS  lvs          11 of 11 items passed, 529 s
  PASS  drc          3 of 3 items passed, 554 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing, check-clock, check-trunk, check-scan-shift,
       check-tm2-spacing, check-latency
     - PASS, with release 1.0's figures
   * - check-power-grid
     - OPEN (signoff/pending): drops pass (top 0.881% VDD at peak, both
       levels 1.190% at 1.25 times), one Metal1 cell-pin segment at 104.1%
       of the derated limit

Layout identity
---------------

The lane's DEF (SHA-256 6528dd7a...) and the top's (c3421472...) are
release 1.0's byte for byte, and sign-off's figures in runs/signoff.csv came
out unchanged: lane setup +0.834 ns and hold +0.118 ns, top setup +0.568 ns
and hold +0.122 ns, 68.07 mW a lane and 391.0 mW for the top. The figures of
the README and of runs/release-1.0.rst therefore stand for both releases.
The top's GDS differs from release 1.0's only in the names of the lane's own
via cells; ``strmxor`` in deep mode found no difference in any layer between
the two.

Hand-off
--------

``make handoff-check`` on the release's hand-off passed all 226 items, among
them::

  PASS rgc_top layout: cell rgc_lane placed 4 times, 149799 shapes of its own
  PASS rgc_top layout: 241 cells equal to their source layouts

The checksums of the hand-off are in runs/release-1.1.sha256. The stuck-at
patterns of run atpg-r2, made for these netlists, passed through the chains
in the simulator with the kit's cell models (runs/atpg-sim-r1.rst).

What is open
------------

- The power grid check's cell-pin segment at 104.1% (signoff/pending).
- The kit's extra DRC rules fail on the top's 33 um TopMetal2 straps
  (Slt.c.TM2, 78 markers, run decks-r2), and TopMetal2's global density at
  the top is 83.4% against 70%. Sign-off's release run leaves both out. Seven
  other grids did not keep the top's drop within its share (run grid-r1).
- The top's drop at the peak load, 0.881% against 0.9%, has little margin.
