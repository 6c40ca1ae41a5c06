release-2.2: crosstalk timing closed for setup, the checks made sound
=====================================================================

Release 2.2 is commit a2b6778. The RTL, model and function are release
2.1's. Both levels were laid out again: a transition limit of 1.0 ns at the
slow corner in both levels' constraints, held also under the crosstalk
check's late parasitics; long data nets at twice the spacing; the top's
clock tree from drive 4 to 16; 0.9 ns of setup kept in hand by the top's
repairs; and an ECO stage that times the lanes by their crosstalk views and
repairs transitions against the check's late copies (run crosstalk-r2).
The crosstalk check gains switching windows, port budgets from the
reference register's nominal arrival and the lane's crosstalk views; the
noise check is judged per characterized point with rejection curves, the
coupling site and switching windows. Both checks still fail and stand in
signoff/pending with their figures and causes, so the release is not
signed off.

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release -j 8`` and then ``signoff run
signoff/rgc_top.toml --release -j 8`` followed, while the decks below ran
beside them. Every figure of the release equals that of the working build
of run crosstalk-r2 (builds lane c and top f), which the flow gives again at
eight threads.

Times: build to GDS, both ECO stages, views and hand-off 817 s; the
recorded sign-off of both levels and the own checks 3,298 s in all, of
which the crosstalk check took 1,054 s, with the lane's decks running
beside them.

Verdicts
--------

The recorded ``make signoff`` and then the two release runs::

  SIGNOFF PASS rgc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record after 1217 s
  SIGNOFF PASS rgc_top: 30 passed; not applicable: frozen, rebuilt, faults, record after 1893 s
  check-crosstalk      OPEN
  check-noise          OPEN
  make signoff: not signed off, 2 open
  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Every other own check passed.

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.716 ns, hold +0.284 ns at the slow corner and +0.098
       ns at the fast one (func); shift mode setup +1.427 ns
   * - check-crosstalk
     - FAIL, in the pending list: every setup passes (lane +0.351, top
       +0.106, flat +0.106 ns); hold passes in the lane (+0.126 and +0.053
       ns) and misses at the down-stream input registers at the top (-0.032
       and -0.029 ns) and flat (-0.219 and -0.094 ns, slow and fast
       corner); the refined windows lie inside those that made the copies
   * - check-noise
     - FAIL, in the pending list: 2,460 of 36,463 net levels of the lane and
       12,129 of 59,501 of the top over their margin or not judged
   * - check-clock
     - PASS: insertion 2.796 ns, skew 0.605 ns
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane (1,256 clocks), 12 at the top (1,639)
   * - check-power-grid
     - PASS: top drop 0.881% (VDD) and 0.673% (VSS) at peak, lane 0.068%
       and 0.090%; both levels 1.187% and 0.954% at 1.25 times; worst
       shares 84.8% on TopMetal2 (the north tap at 2,613 um), 56.8% on a
       lane Metal1 cell pin, 51.0% on a lane Metal1 rail
   * - check-tm2-spacing
     - PASS
   * - check-latency
     - PASS: 16 cycles, 1.000 update a clock, on the final netlists

Crosstalk
---------

Under the crosstalk check, refined (factors 2 and 0 where two nets' windows
overlap, 1 elsewhere), worst slack in ns with failing endpoints (``bist``
reads as ``func``):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - setup at factor 3
   * - lane, func
     - +0.351
     - +0.126
     - +2.559
     - +0.053
     - -0.635
   * - lane, shift
     - +17.202
     - +0.122
     - +18.887
     - +0.051
     - +16.584
   * - top, func
     - +0.106
     - -0.032 (1)
     - +2.546
     - -0.029 (3)
     - -1.568
   * - top, shift
     - +0.769
     - -0.033 (1)
     - +4.744
     - -0.029 (3)
     - +0.332
   * - flat, func
     - +0.106
     - -0.219 (6)
     - +2.474
     - -0.094 (5)
     - -1.747
   * - flat, shift
     - +0.976
     - -0.220 (6)
     - +4.816
     - -0.094 (5)
     - +0.539

Release 2.1's layouts under the same check gave top setup -0.532 ns and
flat -1.041 ns with every hold passing (run crosstalk-r2). Every failing
endpoint here is a bit of ``ds_port_data`` in lane 0's sample (bits 1, 4,
5, 6, 9 and 19). The extraction holds 542,016 coupling capacitors in the
lane (46.5% of its wire capacitance) and 1,272,722 at the top (60.8%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - lane setup / hold (sign-off)
     - +0.777 / +0.088 ns
     - +0.929 / +0.081 ns
   * - top setup / hold (sign-off)
     - +0.591 / +0.129 ns
     - +0.706 / +0.135 ns
   * - top shift-mode setup, slow (sign-off)
     - +1.679 ns
     - +1.149 ns
   * - flat setup / hold, func
     - +0.617 / +0.087 ns
     - +0.716 / +0.098 ns
   * - flat setup, shift
     - +1.106 ns
     - +1.427 ns
   * - clock insertion / skew, flat
     - 2.861 / 0.602 ns
     - 2.796 / 0.605 ns
   * - top drop at peak, VDD / VSS
     - 0.883% / 0.674%
     - 0.881% / 0.673%
   * - both levels at 1.25 x peak, VDD / VSS
     - 1.193% / 0.992%
     - 1.187% / 0.954%
   * - worst shares at 1.25 x peak: Metal1 cell pin, Metal1 rail, TopMetal2
     - 62.6%, 42.8%, 84.9%
     - 56.8%, 51.0%, 84.8% (north tap at 2,613 um)
   * - top's global routing overflow, last pass
     - 8 tracks on 8 gcell edges
     - 22 tracks on 22 gcell edges, none left after detailed routing
   * - power at the peak load: lane / top with its lanes
     - 68.5 / 393.7 mW
     - 68.9 / 393.0 mW
   * - placed cells, cell area: lane
     - 16,438, 282,965 um2
     - 17,422, 289,967 um2
   * - placed cells, cell area: top
     - 28,660, 522,393 um2
     - 29,389, 532,242 um2

The transition limit and its margins cost the lane 984 cells (6.0%) and
2.5% of its cell area, and the top 729 cells (2.5%) and 1.9%, where the
flow's repairs added more buffers and the ECO stage fewer than in release
2.1; power moved by under 1 mW. The worst paths of both levels and of the
flat check are in runs/paths-release-2.2.rst.

The interfaces
--------------

Each level's LEF abstract was compared with release 2.1's with the ``OBS``
section and the ``ANTENNA*`` lines taken out, since those describe the new
routing inside the block. The top's (3,358 lines: ``SIZE 3160 BY 2230.2``,
414 pins with their directions, uses, layers and shapes, the supply taps
among them) and the lane's (2,547 lines, ``SIZE 1520 BY 824.04``, 312 pins)
are identical line for line.

Hand-off, test and layout decks
-------------------------------

The hand-off's checksums are in runs/release-2.2.sha256; every view of both
levels is new, and the lane's folder holds its four crosstalk views. Both
MANIFESTs name commit a2b6778 with a clean tree. ``make handoff-check`` of
the release commit passed 226 items and failed its two new sessions, which
read the lane's crosstalk views, because the session script took a library
object from ``read_liberty``, which returns none there; with the script
mended (commit a682604, nothing else changed) the check passed all 230
items on the release's hand-off, among them both crosstalk views at each
corner with the nominal view's 323 pins.

``make atpg`` made the patterns again: 98.21% test coverage with 915
patterns in the lane and 97.78% with 1,779 at the top, ``ATPG CHECK PASS``
on both; ``make atpg-sim`` shifted them through the chains in the simulator
with the kit's cell models (``ATPG SIM PASS: 1779 patterns and the chain
test on 12 chains of rgc_top, 7196329 bits compared``, and 915 patterns on
the lane's 2 chains, 1,683,171 bits). Memory BIST and the bench runs on the
final netlists pass in sign-off's ``gatesim`` group (24 of 24 at the top, 14 of
14 in the lane).

The strict antenna deck passed on both levels::

  antenna strict rgc_lane: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed

The kit's extra DRC rules passed on both levels: the lane (``make
decks-lane`` with three jobs, 2,079 s) with no marker, and the top (``make
decks-top`` with four jobs, 3,123 s)::

  PASS  drc          3 of 3 items passed, 3123 s
          note: black boxes, not checked inside: rgc_lane (passed in build/decks_lane_report.json)

The top's report holds 40 markers that sign-off does not count, all of
M4.d, each within 2.5 um inside the edge of a lane that faces the band (18
at y of 861.4 to 863.5 um and 22 at 1,366.5 to 1,368.8 um), where the top's
wires meet the lanes' pins; release 2.1 had 19 there. The top's deck read
the lane's sign-off report of the recorded make signoff, copied aside
before the release run of the lane wrote its own.

The kit's density deck gives TopMetal2 52.30% of the top's die, with no
TopMetal2 marker. It fails, as on every release, on the layers that the
chip's fill must make up: 161 markers at the top and 34 in the lane (Activ
29.8%, Metal1 to Metal5 15.2 to 24.8% and TopMetal1 23.5% at the top,
against minimums of 35% and 25%).

The layout picture in doc/images/rgc_top.png is redrawn from the release's
DEF by ``make top-picture``.

Not run or not met
------------------

- ``check-crosstalk`` fails on hold at the down-stream input registers and
  ``check-noise`` on 14,589 net levels; both stand in signoff/pending, with
  their figures and causes (run crosstalk-r2), so ``make signoff`` does not
  sign the release off.
- The clock skew of 0.605 ns is over the 0.55 ns aim and within the limit.
- The kit's extra DRC rules and the strict antenna deck leave the SRAMs and,
  at the top, the lanes as black boxes, as sign-off does.
