release-2.1: crosstalk and noise checks, the lane and the counter at their own ports
====================================================================================

Release 2.1 is commit 94bc5d7. The RTL, model and function are release
2.0's. Both levels were laid out again: the clock tree's upper levels route
at twice the minimum spacing and the trunk at four times, and each level's
ECO stage repairs setup and hold in rounds against the crosstalk check's
parasitics (run crosstalk-r1). The project's own checks gain
``check-crosstalk`` and ``check-noise``, which fail on this release and
stand in signoff/pending with their figures and causes, so the release is
not signed off.

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release -j 6`` and then ``signoff run
signoff/rgc_top.toml --release -j 6`` followed, while the decks below ran
beside them. A first release build, of commit 7563adf, had failed the
lane's clock slew (run crosstalk-r1) and was stopped.

Times: build to GDS, both ECO stages, views and hand-off 890 s; the
recorded sign-off of both levels and the own checks 2,683 s in all, with the
decks running beside them.

Verdicts
--------

The recorded ``make signoff`` and then the two release runs::

  SIGNOFF PASS rgc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record after 1364 s
  SIGNOFF PASS rgc_top: 30 passed; not applicable: frozen, rebuilt, faults, record after 2069 s
  check-crosstalk      OPEN
  check-noise          OPEN
  make signoff: not signed off, 2 open
  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Every other own check passed. ``rtl`` passed at the top with the note that
145 of its 15,181 compare points (bits of the magnitude squarers) rest on
20,000 random cycles, as in release 2.0, and in the lane with 261 of 7,260
(bits of the complex products).

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.617 ns, hold +0.153 ns at the slow corner and +0.087
       ns at the fast one (func); shift mode setup +1.106 ns at its worst
   * - check-crosstalk
     - FAIL, in the pending list: lane setup +0.235 ns, hold +0.051 and
       +0.015 ns; top setup -0.414 ns, hold -0.105 and +0.008 ns; flat setup
       -1.071 ns, hold -0.311 and -0.105 ns (slow and fast corner)
   * - check-noise
     - FAIL, in the pending list: 2,141 of 34,465 net levels of the lane and
       10,427 of 57,977 of the top over their margin or not judged
   * - check-clock
     - PASS: insertion 2.861 ns, skew 0.602 ns over 12,143 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top (chains 8 to 10 of 1,382,
       1,382 and 1,383 flops, chain 11 of 82)
   * - check-power-grid
     - PASS: top drop 0.883% (VDD) and 0.674% (VSS) at peak, both levels
       1.193% and 0.992% at 1.25 times; worst Metal1 share 62.6% (VSS cell
       pin), rails 42.8%; worst TopMetal2 84.9% (the north tap at 2,613 um)
   * - check-tm2-spacing
     - PASS
   * - check-latency
     - PASS: 16 cycles, 1.000 update a clock, on the final netlists

Crosstalk
---------

Under the crosstalk check, worst slack in ns (``bist`` reads as ``func``):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - setup at factor 3
   * - lane, func
     - +0.235
     - +0.051
     - +2.387
     - +0.015
     - -0.670
   * - lane, shift
     - +16.803
     - +0.051
     - +18.725
     - +0.015
     - +16.032
   * - top, func
     - -0.414
     - -0.105
     - +2.513
     - +0.008
     - -2.347
   * - top, shift
     - +0.079
     - -0.105
     - +4.554
     - +0.008
     - -0.872
   * - flat, func
     - -1.071
     - -0.311
     - +2.418
     - -0.105
     - -3.411
   * - flat, shift
     - +0.160
     - -0.311
     - +4.544
     - -0.105
     - -0.751

Release 2.0's layouts gave the lane -0.063 ns of hold and the top -1.663 ns
of setup and -1.404 ns of hold (run crosstalk-r1). The extraction holds
471,551 coupling capacitors in the lane (48.3% of its wire capacitance) and
1,284,918 at the top (61.2%). The figures are an estimate at switch factors
2 and 0, which holds when aggressor and victim switch with similar slews; a
fast aggressor beside a slow victim can exceed it.

Figures
-------

Setup and hold of the top, worst over each mode at each corner, from the
release runs of release 2.0 and release 2.1:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 2.0 / 2.1
     - hold, 2.0 / 2.1
   * - func (and bist), slow
     - +0.573 / +0.591 ns
     - +0.357 / +0.338 ns
   * - func (and bist), typical
     - +2.233 / +2.382 ns
     - +0.219 / +0.205 ns
   * - func (and bist), fast
     - +2.695 / +2.892 ns
     - +0.116 / +0.129 ns
   * - shift, slow
     - +0.816 / +1.679 ns
     - +0.357 / +0.338 ns
   * - shift, typical
     - +3.255 / +3.772 ns
     - +0.219 / +0.205 ns
   * - shift, fast
     - +4.601 / +4.957 ns
     - +0.116 / +0.129 ns

The lane: setup +0.834 / +0.777 ns at the slow corner, hold +0.118 /
+0.088 ns at the fast one, power 68.1 / 68.5 mW, drop at peak 0.071% /
0.072% (VDD) and 0.119% / 0.120% (VSS), worst current share 46.6% / 50.0%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - flat setup / hold, func
     - +0.562 / +0.066 ns
     - +0.617 / +0.087 ns
   * - flat setup, shift
     - +0.976 ns
     - +1.106 ns
   * - clock insertion / skew, flat
     - 2.945 / 0.426 ns
     - 2.861 / 0.602 ns
   * - top drop at peak, VDD / VSS
     - 0.870% / 0.670%
     - 0.883% / 0.674%
   * - both levels at 1.25 x peak, VDD / VSS
     - 1.177% / 0.987%
     - 1.193% / 0.992%
   * - worst shares at 1.25 x peak: Metal1 cell pin, rail, TopMetal2
     - 56.8%, 39.9%, 83.7% (north tap at 2,613 um)
     - 62.6%, 42.8%, 84.9% (north tap at 2,613 um)
   * - TopMetal2 global density (the kit's deck)
     - 52.30%
     - 52.30%
   * - global routing overflow at the end of global routing
     - 0
     - 8 tracks on 8 gcell edges, none left after detailed routing
   * - power at the peak load
     - 389.8 mW
     - 393.7 mW
   * - placed cells (top), cell area
     - 27,263, 507,339 um2
     - 28,660, 522,393 um2
   * - placed cells (lane), cell area
     - 16,631, 281,125 um2
     - 16,438, 282,965 um2
   * - stuck-at coverage, patterns: top / lane
     - 97.74%, 1,783 / 98.11%, 913
     - 97.75%, 1,768 / 98.09%, 916

Cells of the final netlists by kind (without fill and antenna diodes),
release 2.0 and 2.1. Top: flops and latches 4,229 and 4,229; clock gates 60
and 60; buffers and inverters 8,674 and 9,727; hold delay cells 270 and
616; tie cells 1,249 and 1,240; other logic 11,544 and 11,505; SRAMs and
lanes 8 and 8. Lane: buffers and inverters 3,766 and 3,356; hold delay
cells 330 and 560; other logic 9,420 and 9,399; flops, latches, clock gates,
tie cells and SRAMs unchanged (1,999, 30, 1,078, 4). The top's extra
buffers and hold cells are the ECO stage's rounds (1,555 cells added), and
the lane's ECO added 120 and resized 262.

The skew rose from 0.426 to 0.602 ns, within the 0.7 ns limit and over the
0.55 ns that the README took as an aim: the lanes' registers are reached at
2.26 to 2.58 ns and the top's at 2.64 to 2.86 ns.

The worst paths of both levels and of the flat check, in each mode, are in
runs/paths-release-2.1.rst (``make paths-record``).

The interfaces
--------------

Each level's LEF abstract was compared with release 2.0's with the ``OBS``
section and the ``ANTENNA*`` lines taken out, since those describe the new
routing inside the block. The top's (3,358 lines: ``SIZE 3160 BY 2230.2``,
414 pins with their directions, uses, layers and shapes, the supply taps
among them) and the lane's (2,547 lines, 312 pins) are identical line for
line.

Hand-off, test and layout decks
-------------------------------

``make handoff-check`` on the release's hand-off passed all 226 items. Its
checksums are in runs/release-2.1.sha256; every view of both levels is new,
since both were laid out again. Both MANIFESTs name commit 94bc5d7 with a
clean tree.

``make atpg`` made the patterns again: 98.09% test coverage with 916
patterns in the lane and 97.75% with 1,768 at the top, ``ATPG CHECK PASS``
on both; ``make atpg-sim`` shifted them through the chains in the simulator
with the kit's cell models (``ATPG SIM PASS: 1768 patterns and the chain
test on 12 chains of rgc_top, 7149132 bits compared``, and 916 patterns on
the lane's 2 chains, 1,684,947 bits). Memory BIST and the bench runs on the
final netlists pass in sign-off's ``gatesim`` group (24 of 24 at the top,
14 of 14 in the lane).

The strict antenna deck passed on both levels::

  antenna strict rgc_lane: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed

The kit's extra DRC rules passed on both levels: the lane (``make
decks-lane`` with three jobs, 2,325 s) with no marker, and the top (``make
decks-top`` with four jobs, 3,508 s)::

  PASS  drc          3 of 3 items passed, 3508 s
          note: black boxes, not checked inside: rgc_lane (passed in the lane's sign-off report)

The top's report holds 19 markers that sign-off does not count, all of
M4.d, each within 2.3 um inside the edge of a lane that faces the band
(y of 861.4 to 863.3 um and 1,366.9 to 1,368.8 um), where the top's wires
meet the lanes' pins; release 2.0 had 27 of M4.d and one of M3.d there.

The kit's density deck gives TopMetal2 52.30% of the top's die, with no
TopMetal2 marker. It fails, as on every release, on the layers that the
chip's fill must make up: 161 markers at the top and 34 in the lane (Activ
29.7%, Metal1 to Metal5 14.9 to 24.7% and TopMetal1 24.1% at the top,
against minimums of 35% and 25%).

The layout picture in doc/images/rgc_top.png is redrawn from the release's
DEF by ``make top-picture``.

Not run or not met
------------------

- ``check-crosstalk`` and ``check-noise`` fail and stand in signoff/pending,
  with their figures and causes (run crosstalk-r1), so ``make signoff`` does
  not sign the release off.
- The clock skew of 0.602 ns is over the 0.55 ns aim and within the limit.
- The kit's extra DRC rules and the strict antenna deck leave the SRAMs and,
  at the top, the lanes as black boxes, as sign-off does.
