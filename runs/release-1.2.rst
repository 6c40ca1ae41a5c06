release-1.2: the clean-checkout build and the release sign-off
===============================================================

Release 1.2 is commit b3ae57f. Its lane is release 1.0's, and its top has a
new grid: TopMetal2 straps of 30 um over the lanes in place of 33 um, since
the kit's extra rules found every 33 um strap over the 30 um that TopMetal2
may have without slits (Slt.c.TM2, run decks-r2). To keep the drop within the
top's share with the narrower straps, each net is now the inner margin bus
in one margin (run grid-r1, layout I).

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release`` and then ``signoff run signoff/rgc_top.toml
--release`` followed.

Times: build to GDS, ECO stage, views and hand-off 490 s; the recorded
sign-off of both levels and the own checks 1,713 s in all; the release
sign-off of the lane 259 s and of the top 546 s.

Verdicts
--------

::

  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        69 of 69 items passed, 117 s
  PASS  ir           2 of 2 items passed, 392 s
  PASS  lvs          11 of 11 items passed, 536 s
  PASS  drc          3 of 3 items passed, 542 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.605 ns, hold +0.057 ns (func); shift mode setup
       +1.013 ns at its worst, at the top's own reset pins
   * - check-clock
     - PASS: insertion 2.592 ns, skew 0.399 ns over 12,107 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top
   * - check-power-grid
     - OPEN (signoff/pending): drops pass (top 0.850% VDD at peak, both
       levels 1.151% at 1.25 times), one Metal1 cell-pin segment at 101.4%
       of the derated limit on VSS, the worst rail 78.4%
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
     - +0.617 ns
   * - hold, fast, func
     - +0.118 ns
     - +0.109 ns
   * - power at the peak load
     - 68.1 mW
     - 390.4 mW with the lanes
   * - IR drop at peak (sign-off)
     - 0.119%
     - 0.850% (VDD), 0.593% (VSS)
   * - placed cells, cell area
     - 16,631, 281,125 um2
     - 26,486, 498,479 um2
   * - lines, branches
     - 99.5%, 98.4%
     - 99.8%, 98.8%
   * - mutants, all and control
     - 96.7%, 80.0%
     - 93.3%, 95.0%

The grid check's worst shares at 1.25 times peak on the top::

  rgc_top VDD: drop 10.2 mV at peak, 0.850% of 1.2 V against the level's 0.9%; 1.062% at 1.25 x peak
    Metal1               73.3%  0.194 mA in 0.44 um of wire from (1533.62, 1258.74) to (1533.88, 1258.74)
    Metal1 cell pins     87.9%  0.137 mA in 0.26 um of cell pin from (1660.39, 1176.24) to (1660.6, 1175.58)
    TopMetal2            82.4%  95 mA in 12 um of wire from (2612.66, 2207.2) to (2618, 2211.2)
  rgc_top VSS: drop 7.12 mV at peak, 0.593% of 1.2 V against the level's 0.9%; 0.742% at 1.25 x peak
    Metal1               78.4%  0.207 mA in 0.44 um of wire from (1551.86, 1262.52) to (1552.12, 1262.52)
    Metal1 cell pins    101.4%  0.158 mA in 0.26 um of cell pin from (1511.62, 1247.03) to (1511.83, 1247.4)

The worst paths of both levels and of the flat check, in each mode, are in
runs/paths-release-1.2.rst (``make paths-record``).

The densest TopMetal2 is 82.4% of its derated limit in the north VDD tap at
2,613.33 um, which carries 95 mA at 1.25 times peak.

Hand-off and scan
-----------------

``make handoff-check`` on the release's hand-off passed all 226 items. Its
checksums are in runs/release-1.2.sha256. The top's netlist is new, so its
stuck-at patterns were made again (``make atpg-top`` on the release
netlists) and applied through the chains in the simulator with the kit's
cell models (``make atpg-sim-top``)::

  test coverage 97.68% (detected 154666 of 158333 testable)
  patterns 1662, chain test 1380 cycles, run time 165.5 s
  ATPG SIM PASS: 1662 patterns and the chain test on 12 chains of rgc_top, 6654469 bits compared

The lane's netlist and patterns are those of run atpg-r2.

The strict antenna deck (``make antenna-strict-top``) ran on the release's
top GDS after the sign-off, in 998 s::

  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: PASS

Density
-------

The kit's density deck (``make density-top``) on a copy of the same layout,
built from the same grid in the working build (its DEF equals the release's
byte for byte), reads TopMetal2 at 76.5% of the die, down from 83.4% and
still over the kit's 70%. The other layers are as before, under their
minimum until the chip's fill.

What is open
------------

- The power grid check's cell-pin segment at 101.4% (signoff/pending).
- TopMetal2's global density at the top, 76.5% against 70%.
- The kit's extra rules on this top were started after the build and had not
  finished when this record was written; the grid's straps are 30 um, which
  meets Slt.c.TM2 by its width.
- Sign-off's equivalence check of the top passes with a note that 145 of its
  15,073 compare points (bits of the magnitude squarers) rest on 20,000
  random cycles rather than a proof, as in releases 1.0 and 1.1.
