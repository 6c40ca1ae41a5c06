release-1.0: the clean-checkout build and the release sign-off
===============================================================

Release 1.0 is commit 31238b0. It was cloned into a folder of its own with an
empty build folder and built with ``make signoff NUM_CORES=10
SIGNOFF_ARGS=--record``, which wrote runs/signoff.csv. The release sign-off
ran afterwards in a second checkout of the same commit, holding that record
and reading the same build: ``signoff run signoff/rgc_lane.toml --release``,
then ``signoff run signoff/rgc_top.toml --release``.

Times: build to GDS, ECO stage, views and hand-off 603 s; the recorded
sign-off of both levels and the own checks 1,884 s in all; the release
sign-off of the lane about 15 minutes and of the top about 12 minutes.

Verdicts
--------

::

  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.577 ns, hold +0.054 ns (func); shift-mode setup +0.975 ns
       at a lane's reset pin through the bypass
   * - check-clock
     - PASS: insertion 2.877 ns, skew 0.474 ns over 12,107 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top
   * - check-power-grid
     - OPEN (signoff/pending): drops pass (top 0.881% VDD at peak, both levels
       1.190% at 1.25 times), one Metal1 cell-pin segment at 104.1% of the
       derated limit
   * - check-tm2-spacing
     - PASS
   * - check-latency
     - PASS: 16 cycles, 1.000 update a clock

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rgc_lane
     - rgc_top
   * - setup, slow, func
     - +0.834 ns
     - +0.568 ns
   * - hold, fast, func
     - +0.118 ns
     - +0.122 ns
   * - power at the peak load
     - 68.1 mW
     - 391.0 mW with the lanes
   * - IR drop at peak (sign-off)
     - 0.119%
     - 0.881%
   * - placed cells, cell area
     - 16,631, 281,125 um2
     - 27,134, 502,055 um2
   * - lines, branches
     - 99.5%, 98.4%
     - 99.8%, 98.8%
   * - mutants, all and control
     - 96.7%, 80.0%
     - 93.3%, 95.0%

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        69 of 69 items passed, 155 s
  PASS  ir           2 of 2 items passed, 466 s
  PASS  lvs          11 of 11 items passed, 652 s
  PASS  drc          3 of 3 items passed, 760 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

The drop that the straps of 30 um gave in signoff-r5, and the release's::

  fail drop/VDD: 0.91692 % (at most 0.9), 11 mV at lane_input_buffer10334 (1866.31, 881.017)
  0.88058 % (at most 0.9), 10.6 mV at lane_input_buffer10585 (1879.27, 880.462)

The worst paths of both levels and of the flat check are in
runs/paths-release-1.0.rst (``make paths-record``), and the hand-off's
checksums in runs/release-1.0.sha256.

Layout identity and what was rebuilt
------------------------------------

The release's lane DEF equals lane-r15's and its top DEF top-r20's, on which
the deck runs of runs/decks-r1.rst went. After the recorded run, ``make
lane-picture top-picture`` and then ``make handoff`` each repeated the top's
ECO stage (the re-extraction's SPEF changes with its date, so the stage's
content stamp changes). Both gave the same DEF (SHA-256 c3421472...), and the
GDS that the release sign-off of the top read, and the one in the hand-off,
differ from the recorded run's only in their time stamps. The hand-off is
that of the last call.

What is open
------------

- The power grid check's cell-pin segment at 104.1% (signoff/pending).
- TopMetal2's global density at the top, 83.4% against the kit's 70%
  maximum, which sign-off's decks do not run (runs/decks-r1.rst).
- The kit's extra DRC rules on the release top had not finished when this
  record was written.
- The top's drop at the peak load, 0.881% against 0.9%, has little margin.
- ``make handoff-check`` on the release's hand-off: 225 checks passed and
  one failed, 15 via cells of the top's GDS with each shape twice::

    FAIL rgc_top layout: 15 of 244 cells differ from their source layouts, 15 of them with each shape twice: VIA_TopVia1EWNS (each shape twice), VIA_Via1_XY (each shape twice), ...

  The top's stream writes these via cells from its own DEF, and the lane's
  merge copy (scripts/gds_merge_view.py) keeps its own copies, with the same
  shapes. Sign-off's DRC and LVS passed on this GDS.
