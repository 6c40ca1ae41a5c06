release-1.3: the clean-checkout build and the release sign-off
===============================================================

Release 1.3 is commit 73e66ed. Its lane is release 1.0's (its routed DEF is
the same, byte for byte). Its top has the band grid of run grid-r2: Metal5
ties in VDD and VSS pairs on every pair of rails over the lanes' port-group
span and on every third pair elsewhere in the band, and TopMetal1 feeds every
16 um of each net over that span. Its layout reads the lane's abstract with
each input's gate area on every layer, as sign-off's antenna check counts it
(the build of commit 78bc4d3 had failed that check on one lane pin). The
project's pending list is empty.

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release`` and then ``signoff run signoff/rgc_top.toml
--release`` followed.

Times: build to GDS, ECO stage, views and hand-off 504 s; the recorded
sign-off of both levels and the own checks 1,634 s in all; the release
sign-off of the lane 288 s and of the top 528 s.

Verdicts
--------

::

  make signoff: signed off
  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        69 of 69 items passed, 100 s
  PASS  ir           2 of 2 items passed, 340 s
  PASS  lvs          11 of 11 items passed, 513 s
  PASS  drc          3 of 3 items passed, 522 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.507 ns, hold +0.076 ns (func); shift mode setup
       +1.156 ns at its worst
   * - check-clock
     - PASS: insertion 2.704 ns, skew 0.463 ns over 12,107 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top
   * - check-power-grid
     - PASS: top drop 0.833% (VDD) at peak, both levels 1.131% at 1.25
       times; worst Metal1 share 61.1% (VDD cell pin), rails 49.0% (VDD)
       and 55.7% (VSS)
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
     - +0.476 ns
   * - hold, fast, func
     - +0.118 ns
     - +0.119 ns
   * - power at the peak load
     - 68.1 mW
     - 393.9 mW with the lanes
   * - IR drop at peak (the project's check on sign-off's files)
     - 0.071% (VDD), 0.119% (VSS)
     - 0.833% (VDD), 0.585% (VSS)
   * - placed cells, cell area
     - 16,631, 281,125 um2
     - 27,120, 501,709 um2

The grid check's worst shares at 1.25 times peak on the top::

  rgc_top VDD: drop 10 mV at peak, 0.833% of 1.2 V against the level's 0.9%; 1.042% at 1.25 x peak
    Metal1               49.0%  0.129 mA in 0.44 um of wire from (1696.82, 1145.34) to (1697.08, 1145.34)
    Metal1 cell pins     61.1%  0.0953 mA in 0.26 um of cell pin from (1452.46, 1168.36) to (1452.55, 1168.02)
    TopMetal2            82.5%  95 mA in 12 um of wire from (2612.66, 2207.2) to (2618, 2211.2)
  rgc_top VSS: drop 7.02 mV at peak, 0.585% of 1.2 V against the level's 0.9%; 0.731% at 1.25 x peak
    Metal1               55.7%  0.147 mA in 0.44 um of wire from (1420.82, 1338.12) to (1421.09, 1338.12)
    Metal1 cell pins     50.2%  0.0753 mA in 0.25 um of cell pin from (778.11, 1051.27) to (778.275, 1050.84)

Against release 1.2, the top's setup fell from +0.617 to +0.476 ns and the
flat clock skew rose from 0.399 to 0.463 ns: the ties take Metal5 from the
hub, and global routing overflows there (run grid-r2). The worst paths of
both levels and of the flat check, in each mode, are in
runs/paths-release-1.3.rst (``make paths-record``).

Hand-off, scan and layout decks
-------------------------------

``make handoff-check`` on the release's hand-off passed all 226 items (201 s).
Its checksums are in runs/release-1.3.sha256. The top's netlist
is new, so its stuck-at patterns were made again (``make atpg-top`` on the
release netlists) and applied through the chains in the simulator with the
kit's cell models (``make atpg-sim-top``)::

  test coverage 97.73% (detected 157482 of 161144 testable)
  patterns 1682, chain test 1380 cycles, run time 304.1 s
  ATPG SIM PASS: 1682 patterns and the chain test on 12 chains of rgc_top, 6732282 bits compared

The lane's netlist and patterns are those of run atpg-r2.

The strict antenna deck (``make antenna-strict-top``) ran on the release's
top GDS in 942 s::

  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: PASS

The kit's extra DRC rules (``make decks-top`` with six jobs) passed on the
release's top GDS in 3,746 s, as they did on release 1.2's; the markers that
sign-off leaves uncounted inside the lanes are described in
runs/decks-r3.rst.

The kit's density deck (``make density-top``, 1,250 s) on the release's top
GDS fails, as it did on release 1.2, on the layers that the chip's fill must
make up and on TopMetal2 (76.5% against 70%, the grid's TopMetal2 is
unchanged). Metal5 rose from 17.2% to 20.1% with the ties. The figures of
each layer are in the integration notes.

What is open
------------

- TopMetal2's global density at the top, 76.5% against 70%.
- The 70% aim on the worst Metal1 share holds on this layout (61.1%) and
  not on the second placement of run grid-r2 (96.0%).
- Sign-off's equivalence check of the top passes with a note that 147 of its
  15,073 compare points (bits of the magnitude squarers) rest on 20,000
  random cycles rather than a proof, as in the earlier releases.
