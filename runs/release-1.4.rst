release-1.4: the clean-checkout build and the release sign-off
===============================================================

Release 1.4 is commit 24c7230. Its lane is release 1.0's (its routed DEF is
the same, byte for byte, as in releases 1.1 to 1.3). Its top has the hub grid
of run grid-r3: between the master SRAM pairs a 2 um TopMetal1 strap runs
across over every rail, of the rail's net, joined by a TopVia2 array to every
TopMetal2 strap of its net that it crosses; the upright TopMetal1 straps are
cut out of the hub's part of the band, and the Metal5 ties stay only outside
the hub, on every third rail pair. The project's pending list is empty.

A first clean build, of commit 5afa9d6, failed sign-off's DRC on two TM1.a
markers (``2 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (1582.00,
1364.58), (1582.00, 865.62)``) and the project's trunk check, for the cause
given in runs/grid-r3.rst; commit 24c7230 mended the grid script, and this
record is of its build.

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release`` and then ``signoff run signoff/rgc_top.toml
--release`` followed.

Times: build to GDS, ECO stage, views and hand-off 453 s; the recorded
sign-off of both levels and the own checks 1,522 s in all; in the release
sign-off the lane's last check ended 251 s into its run and the top's 502 s
into its.

Verdicts
--------

::

  make signoff: signed off
  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        69 of 69 items passed, 83 s
  PASS  ir           2 of 2 items passed, 350 s
  PASS  lvs          11 of 11 items passed, 494 s
  PASS  drc          3 of 3 items passed, 502 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.511 ns, hold +0.034 ns (func); shift mode setup
       +1.317 ns at its worst
   * - check-clock
     - PASS: insertion 2.794 ns, skew 0.468 ns over 12,107 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top
   * - check-power-grid
     - PASS: top drop 0.803% (VDD) at peak, both levels 1.093% at 1.25
       times; worst Metal1 share 59.5% (VSS cell pin), rails 47.0%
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
     - +0.472 ns
   * - hold, fast, func
     - +0.118 ns
     - +0.101 ns
   * - power at the peak load
     - 68.1 mW
     - 390.6 mW with the lanes
   * - IR drop at peak (the project's check on sign-off's files)
     - 0.071% (VDD), 0.119% (VSS)
     - 0.803% (VDD), 0.546% (VSS)
   * - placed cells, cell area
     - 16,631, 281,125 um2
     - 26,337, 497,862 um2
   * - global routing of the top
     -
     - 2 overflows, tightest area 112% (release 1.3: 4,515)

The grid check's worst shares at 1.25 times peak on the top::

  rgc_top VDD: drop 9.64 mV at peak, 0.803% of 1.2 V against the level's 0.9%; 1.004% at 1.25 x peak
    Metal1               47.0%  0.124 mA in 0.44 um of wire from (1397.81, 880.74) to (1398.07, 880.74)
    Metal1 cell pins     56.1%  0.0875 mA in 0.26 um of cell pin from (1384.37, 881.402) to (1384.6, 880.407)
    TopMetal2            78.5%  90.4 mA in 12 um of wire from (2612.66, 2207.2) to (2618, 2211.2)
  rgc_top VSS: drop 6.55 mV at peak, 0.546% of 1.2 V against the level's 0.9%; 0.682% at 1.25 x peak
    Metal1               47.0%  0.124 mA in 0.44 um of wire from (1403.54, 1330.56) to (1403.8, 1330.56)
    Metal1 cell pins     59.5%  0.0839 mA in 0.235 um of cell pin from (1402.45, 1338.12) to (1402.55, 1338.62)

These equal the scratch layout of run grid-r3 at density 0.60. Against
release 1.3, the top's setup is +0.472 ns (was +0.476 ns), its hold +0.101 ns
(was +0.119 ns) and the flat check's hold +0.034 ns (was +0.076 ns), at an
input register of the ``ds_`` port; the top places 783 fewer cells. The worst
paths of both levels and of the flat check, in each mode, are in
runs/paths-release-1.4.rst (``make paths-record``).

Hand-off, scan and layout decks
-------------------------------

``make handoff-check`` on the release's hand-off passed all 226 items. Its
checksums are in runs/release-1.4.sha256. The top's routed
netlist is new, so its stuck-at patterns were made again (``make atpg-top``
on the release netlists) and applied through the chains in the simulator
with the kit's cell models (``make atpg-sim-top``)::

  test coverage 97.70% (detected 154455 of 158087 testable)
  patterns 1629, chain test 1380 cycles, run time 238.5 s
  ATPG CHECK PASS: 1629 patterns and the chain test on 12 chains match rgc_top.v
  ATPG SIM PASS: 1629 patterns and the chain test on 12 chains of rgc_top, 6521670 bits compared

The lane's netlist and patterns are those of run atpg-r2.

The strict antenna deck (``make antenna-strict-top``) ran on the release's
top GDS in 894 s::

  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: PASS

The kit's extra DRC rules (``make decks-top`` with six jobs) passed on the
release's top GDS in 3,447 s::

  PASS  drc          3 of 3 items passed, 3447 s
          note: black boxes, not checked inside: rgc_lane (passed in build/signoff/rgc_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

Its report holds 25 markers, all of M4.d (minimum Metal4 area, 0.144 um2)
and all inside the lanes at their edges that face the band (y = 861.4 to
863.1 um and 1,366.9 to 1,368.5 um), which sign-off does not count. Each
marker is a 0.2 x 0.29 um box. In the top's own GDS, with the lane's layout
in place, every one of the 25 lies inside a merged Metal4 shape of 0.64 to
34.7 um2 (KLayout, Metal4 of the release's 6_final.gds merged around each
marker), so they are the lane's via pads that the black box leaves alone, as
runs/decks-r3.rst describes on releases 1.2 and 1.3.

The kit's density deck (``make density-top``) on the release's top GDS
fails, as on the earlier releases, on the layers that the chip's fill must
make up and on TopMetal2 (76.5% against 70%; the TopMetal2 straps are
unchanged). TopMetal1 rose from 19.3% to 21.2% with the hub's straps and
Metal5 fell from 20.1% to 17.6% without the hub's ties. The figures of each
layer are in the integration notes.

What is open
------------

- TopMetal2's global density at the top, 76.5% against 70% (run grid-r3
  gives the narrower straps that were tried).
- The flat check's hold at the fast corner, +0.034 ns, and the top's drop,
  0.803% against 0.9%, pass with little to spare.
- Sign-off's RTL check of the top passes with a note that 144 of its 15,073
  compare points (bits of the magnitude squarers) rest on 20,000 random
  cycles rather than a proof, as in the earlier releases.
