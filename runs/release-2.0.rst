release-2.0: the top laid out again from the released RTL, grid built once
=========================================================================

Release 2.0 is commit 3bd2551. ``rtl/``, ``model/`` and ``tb/`` hold release
1.6's sources byte for byte (the output of release 1.6's patch step, compared
file by file), and the top is synthesized, placed, routed and closed anew
from them, with the grid of run grid-r5 built once in the floorplan. The
lanes and their synthesis inputs are unchanged. The project's pending list is
empty.

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release -j 6`` and then ``signoff run
signoff/rgc_top.toml --release -j 6`` followed, while the decks below ran
beside them.

Times: build to GDS, both ECO stages, views and hand-off 521 s; the recorded
sign-off of both levels and the own checks 1,763 s in all.

Verdicts
--------

The recorded ``make signoff`` and then the two release runs::

  make signoff: signed off
  SIGNOFF PASS rgc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record after 933 s
  SIGNOFF PASS rgc_top: 30 passed; not applicable: frozen, rebuilt, faults, record after 1588 s
  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 171 s
  PASS  grid         7 of 7 items passed, 257 s
  PASS  routing      6 of 6 items passed, 294 s
  PASS  slack        69 of 69 items passed, 407 s
  PASS  lvs          11 of 11 items passed, 509 s
  PASS  rtl          7 of 7 items passed, 580 s
  PASS  ir           2 of 2 items passed, 588 s
  PASS  drc          3 of 3 items passed, 602 s
  PASS  gatesim      24 of 24 items passed, 651 s
  PASS  mutants      2 of 2 items passed, 790 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

``rtl`` passed with the note that 145 of its 15,181 compare points (bits of
the magnitude squarers) rest on 20,000 random cycles (146 in release 1.6).

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.562 ns, hold +0.066 ns (func); shift mode setup
       +0.976 ns at its worst
   * - check-clock
     - PASS: insertion 2.945 ns, skew 0.426 ns over 12,143 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top (chains 8 to 10 of 1,382,
       1,382 and 1,383 flops, chain 11 of 82)
   * - check-power-grid
     - PASS: top drop 0.870% (VDD) and 0.670% (VSS) at peak, both levels
       1.177% and 0.987% at 1.25 times; worst Metal1 share 56.8% (VSS cell
       pin), rails 39.9%; worst TopMetal2 83.7% (the north tap at 2,613 um)
   * - check-tm2-spacing
     - PASS
   * - check-latency
     - PASS: 16 cycles, 1.000 update a clock, on the final netlists

Sources and lane
----------------

``rtl/``, ``model/`` and ``tb/`` at this commit equal, file by file, the
copy that release 1.6's patch step wrote in the build of commit 1a0e4f9
(``diff -r`` against that build's folder). The lane's synthesis inputs did
not change, so the lane was built again to the same layout: its DEF
(``6528dd7a``) is release 1.6's, and its LEF, netlist, Liberty at each corner
and parasitics have the checksums of runs/release-1.6.sha256. Its GDS has a
new checksum, because the stream writes its dates into the file; KLayout's
layout comparison (``LayoutDiff``) finds it equal to release 1.6's lane GDS,
and finds the lane's GDS before its hold stage different from it, as it
must. The lane's SDC files differ from release 1.6's in the commit that their
first lines name.

The top's interface
-------------------

The top's LEF abstract was compared with release 1.6's with the ``OBS``
section and the ``ANTENNA*`` lines taken out (those describe the new routing
inside the block): ``SIZE 3160 BY 2230.2``, all 414 pins with their
directions, uses, layers and 836 rectangles, the supply pins among them (five
12 um TopMetal2 taps a rail), are identical. The ``ANTENNA*`` figures of the
pins differ, as the top's wiring behind them is new.

Figures
-------

Setup and hold of the top, worst over each mode at each corner, from the
recorded sign-off runs of release 1.6 and release 2.0:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.6 / 2.0
     - hold, 1.6 / 2.0
   * - func (and bist), slow
     - +0.441 / +0.573 ns
     - +0.337 / +0.357 ns
   * - func (and bist), typical
     - +2.378 / +2.233 ns
     - +0.204 / +0.219 ns
   * - func (and bist), fast
     - +2.787 / +2.695 ns
     - +0.121 / +0.116 ns
   * - shift, slow
     - +1.119 / +0.816 ns
     - +0.337 / +0.357 ns
   * - shift, typical
     - +3.487 / +3.255 ns
     - +0.204 / +0.219 ns
   * - shift, fast
     - +4.807 / +4.601 ns
     - +0.121 / +0.116 ns

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 2.0
   * - flat setup / hold, func
     - +0.484 / +0.052 ns
     - +0.562 / +0.066 ns
   * - flat setup, shift
     - +1.297 ns
     - +0.976 ns
   * - clock insertion / skew, flat
     - 2.850 / 0.521 ns
     - 2.945 / 0.426 ns
   * - top drop at peak, VDD / VSS
     - 0.908% / 0.739%
     - 0.870% / 0.670%
   * - both levels at 1.25 x peak, VDD / VSS
     - 1.224% / 1.073%
     - 1.177% / 0.987%
   * - worst shares at 1.25 x peak: Metal1 cell pin, rail, TopMetal2
     - 65.0%, 53.7%, 87.0% (north tap at 1,560 um)
     - 56.8%, 39.9%, 83.7% (north tap at 2,613 um)
   * - worst Metal1 share on a second placement at density 0.72
     - 66.5% (run grid-r4)
     - 66.0% (run grid-r5)
   * - TopMetal2 global density (the kit's deck)
     - 52.13%
     - 52.30%
   * - global routing overflow
     - the base's 2 (tightest 112%)
     - 0 (tightest 116%)
   * - power at the peak load
     - 390.8 mW
     - 389.8 mW
   * - placed cells, cell area
     - 26,716, 503,759 um2
     - 27,263, 507,339 um2
   * - stuck-at coverage, patterns
     - 97.72%, 1,865
     - 97.74%, 1,783

Cells of the top's final netlist by kind (without fill), release 1.6 and 2.0:
flops and latches 4,229 and 4,229; clock gates 60 and 60; buffers and
inverters 8,105 and 8,674; hold delay cells 327 and 270; tie cells 1,238 and
1,249; other logic 11,599 and 11,544; SRAMs and lanes 8 and 8. The new
layout carries more buffers (the repair's, on a placement of its own), and
the ECO stage added 7 cells and resized 32 for hold, against release 1.6's
whose base had been repaired twice.

The lane's figures are release 1.6's: setup +0.834 ns, hold +0.118 ns, 68.1
mW, drop 0.071% (VDD) and 0.119% (VSS) at peak.

The worst paths of both levels and of the flat check, in each mode, are in
runs/paths-release-2.0.rst (``make paths-record``).

Hand-off, test and layout decks
-------------------------------

``make handoff-check`` on the release's hand-off passed all 226 items. Its
checksums are in runs/release-2.0.sha256. Against release 1.6's list, the
top's GDS, abstract, netlist, timing views, parasitics and SDC files are
new; the lane's LEF, netlist, Liberty and parasitics are the same, and its
GDS, SDCs and MANIFEST differ only by the stream's dates and the commit that
they name. Both MANIFESTs name commit 3bd2551 with a clean tree, and the
top's names ``top-eco`` as the target of its GDS.

The top's stuck-at patterns were made again on the new netlist
(``make atpg-top``, 275 s): 97.74% test coverage with 1,783 patterns
(release 1.6: 97.72%, 1,865), ``ATPG CHECK PASS``; ``make atpg-sim-top``
shifted them through all 12 chains in the simulator with the kit's cell
models (``ATPG SIM PASS: 1783 patterns and the chain test on 12 chains of
rgc_top, 7208611 bits compared``). Memory BIST and the bench runs on the
final netlists pass in sign-off's ``gatesim`` group (24 of 24 at the top,
14 of 14 in the lane).

The strict antenna deck (``make antenna-strict-top``) ran on the release's
top GDS::

  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: PASS

The kit's extra DRC rules (``make decks-top`` with six jobs) passed on the
release's top in 4,006 s::

  PASS  drc          3 of 3 items passed, 4006 s
          note: black boxes, not checked inside: rgc_lane (passed in the lane's sign-off report)

Its report holds 28 markers that sign-off does not count: 27 of M4.d and one
of M3.d, each within 2.3 um inside the edge of a lane that faces the band,
under the lanes' port groups (release 1.6: the same kind, 25 of M4.d). They
lie where the top's wires meet the lanes' pins, which the new routing
reaches at other places; none lies on TopMetal2 or TopMetal1.

The kit's density deck (``make density-top``) gives TopMetal2 52.30% of the
die (52.13% in release 1.6) and no TopMetal2 marker. TopMetal1 rises from
21.2% to 23.8% with the straps along the rails, and Metal5 falls from 17.6%
to 16.5% without the ties. The deck fails, as on every release, on 161
markers of the layers that the chip's fill must make up (AFil.g, M1.j to
M5.j, TM1.c and M1Fil.h to M5Fil.h).

The layout picture in doc/images/rgc_top.png is redrawn from the release's
DEF by ``make top-picture``.

Not run or not met
------------------

- Flat shift-mode setup is +0.976 ns, under the +1.0 ns aimed at for this
  release, on the reset bypass from ``rst_n`` to ``res_data[48]``'s reset pin
  in the east port column; the fixes tried are in run grid-r5.
- The top's stuck-at patterns are simulated without delays and with a
  stand-in for the SRAMs, as before.
