release-1.6: the overrange ECO from a clean checkout and the release sign-off
============================================================================

Release 1.6 is commit 1a0e4f9. It adds the ``OVERRANGE`` register and the
``ID`` revision 2 as a functional ECO on release 1.5's routed top (run eco-r2,
doc/flow.rst); the lanes are untouched. The project's pending list is empty.

A first clean build, of commit f1ea7fb, ended "make signoff: signed off"
(its release runs were stopped before the top's), but the top's shift-mode
setup there was +1.091 ns against release 1.5's +1.158 ns,
0.067 ns worse, over the 0.05 ns that the release allows: one head buffer of
the ECO's reset tree hung on the trunk of the reset tree. Commit 1a0e4f9
takes the net with the most slack instead (run eco-r2, k), and this record is
of its build.

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release -j 6`` and then ``signoff run
signoff/rgc_top.toml --release -j 6`` followed, while the decks below ran
beside them.

Times: build to GDS, both ECO stages, views and hand-off 526 s; the recorded
sign-off of both levels and the own checks 1,633 s in all; in the release
sign-off, on a machine that ran the decks at the same time, the lane's last
check ended 414 s into its run and the top's 704 s into its.

Verdicts
--------

::

  make signoff: signed off
  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 32 passed; not applicable: rebuilt, faults

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 109 s
  PASS  frozen       7 of 7 items passed, 117 s
  PASS  slack        69 of 69 items passed, 187 s
  PASS  rtl          7 of 7 items passed, 421 s
  PASS  lvs          11 of 11 items passed, 500 s
  PASS  drc          3 of 3 items passed, 565 s
  PASS  ir           2 of 2 items passed, 597 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.484 ns, hold +0.052 ns (func); shift mode setup
       +1.297 ns at its worst
   * - check-clock
     - PASS: insertion 2.850 ns, skew 0.521 ns over 12,143 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top (chains 8 to 10 of 1,382,
       1,382 and 1,383 flops)
   * - check-power-grid
     - PASS: top drop 0.908% (VDD) and 0.739% (VSS) at peak, both levels
       1.224% and 1.073% at 1.25 times; worst Metal1 share 65.0% (VSS cell
       pin), rails 53.7%; worst TopMetal2 87.0% (a tap)
   * - check-tm2-spacing
     - PASS
   * - check-latency
     - PASS: 16 cycles, 1.000 update a clock

The ECO
-------

The start database, rebuilt from the checkout, is release 1.5's top: its
netlist has release 1.5's checksum (``02cd3651``), and its DEF
(``26979de5``) is the one that this machine's build of release 1.5 gave.
The ECO added 351 cells and the hold stage 28 more; sign-off's ``frozen``
check passed with every base cell in its place::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 42 changes
  cells_added 379, cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 770

The cells, where they went, the nets routed again and the two resized base
cells are in runs/eco-r2.rst. ``equiv`` passed against the joined netlist and
``rtl`` against the patched RTL, with 146 of 15,181 compare points (bits of
the magnitude squarers) on random cycles, as before.

The lane was built again from the same sources. Its DEF (``6528dd7a``) is
the one of releases 1.4 and 1.5, and its LEF, netlist, Liberty at each corner
and parasitics have the checksums of runs/release-1.5.sha256. Its GDS has a
new checksum, because the stream writes its dates into the file; KLayout's
layout comparison (``LayoutDiff``) finds it equal to release 1.4's lane GDS,
which release 1.5 had found equal to its own, and finds the lane's GDS before
its hold stage different from it, as it must.

Figures
-------

Setup and hold of the top, worst over each mode at each corner, from the
recorded sign-off runs of release 1.5 and release 1.6:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.5 / 1.6
     - hold, 1.5 / 1.6
   * - func (and bist), slow
     - +0.472 / +0.441 ns
     - +0.353 / +0.337 ns
   * - func (and bist), typical
     - +2.340 / +2.378 ns
     - +0.195 / +0.204 ns
   * - func (and bist), fast
     - +2.771 / +2.787 ns
     - +0.101 / +0.121 ns
   * - shift, slow
     - +1.158 / +1.119 ns
     - +0.353 / +0.337 ns
   * - shift, typical
     - +3.511 / +3.487 ns
     - +0.195 / +0.204 ns
   * - shift, fast
     - +4.822 / +4.807 ns
     - +0.101 / +0.121 ns

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - flat setup / hold, func
     - +0.511 / +0.033 ns
     - +0.484 / +0.052 ns
   * - flat setup, shift
     - +1.317 ns
     - +1.297 ns
   * - clock insertion / skew, flat
     - 2.794 / 0.468 ns
     - 2.850 / 0.521 ns
   * - top drop at peak, VDD / VSS
     - 0.908% / 0.739%
     - 0.908% / 0.739%
   * - both levels at 1.25 x peak, VDD / VSS
     - 1.224% / 1.073%
     - 1.224% / 1.073%
   * - worst shares at 1.25 x peak: Metal1 cell pin, rail, TopMetal2
     - 65.0%, 53.7%, 87.0%
     - 65.0%, 53.7%, 87.0%
   * - TopMetal2 global density (the kit's deck)
     - 52.13%
     - 52.13%
   * - global routing overflow
     - 2 (tightest 112%)
     - the base's; the ECO's incremental route reports none of its own, its
       detailed route ended with no violation
   * - power at the peak load
     - 390.6 mW
     - 390.8 mW
   * - placed cells, cell area
     - 26,337, 497,862 um2
     - 26,716, 503,759 um2
   * - stuck-at coverage, patterns
     - 97.70%, 1,629
     - 97.72%, 1,865

The lane's figures are release 1.5's: setup +0.834 ns, hold +0.118 ns, 68.1
mW, drop 0.071% (VDD) and 0.119% (VSS) at peak.

The worst paths of both levels and of the flat check, in each mode, are in
runs/paths-release-1.6.rst (``make paths-record``).

Hand-off, test and layout decks
-------------------------------

``make handoff-check`` on the release's hand-off passed all 226 items. Its
checksums are in runs/release-1.6.sha256. Against release 1.5's list, the
top's GDS, abstract, netlist, timing views and parasitics are new; the
lane's LEF, netlist, Liberty and parasitics are the same, and its GDS, SDCs
and MANIFEST differ only by the stream's dates and the commit that they
name. The top's MANIFEST names ``top-final`` as the target of its GDS, which
``top-release`` writes; the script names it rightly from commit e83fe66 on.

The top's stuck-at patterns were made again on the ECO's netlist
(``make atpg-top``, 248 s): 97.72% test coverage with 1,865 patterns
(release 1.5: 97.70%, 1,629), ``ATPG CHECK PASS``; ``make atpg-sim-top``
shifted them through all 12 chains in the simulator with the kit's cell
models (``ATPG SIM PASS: 1865 patterns and the chain test on 12 chains of
rgc_top, 7540442 bits compared``). Memory BIST and the bench runs on the
final netlists pass in sign-off's ``gatesim`` group (24 of 24).

The strict antenna deck (``make antenna-strict-top``) ran on the release's
top GDS in 798 s::

  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: PASS

The kit's extra DRC rules (``make decks-top`` with six jobs) passed on the
release's top GDS in 3,553 s::

  PASS  drc          3 of 3 items passed, 3553 s

Its report holds the same 25 M4.d markers inside the lanes' edges that face
the band as releases 1.4 and 1.5, which sign-off does not count; none lies on
TopMetal2 or TopMetal1.

The kit's density deck (``make density-top``) gives TopMetal2 52.13% of the
die, as in release 1.5, and no TopMetal2 marker. It fails, as on every
release, on the same 161 markers of the layers that the chip's fill must make
up (AFil.g, M1.j to M5.j, TM1.c and M1Fil.h to M5Fil.h); the other layers'
figures round to release 1.5's.

What is open
------------

- ``OVERRANGE``'s wrap at 2^32 is untested, and the bench checks reads only
  within the window between request and acknowledge.
- The TopMetal2 of the middle north ``VDD`` tap carries 87.0% of the derated
  limit at 1.25 times peak, and the solver's figures move with how a strap
  is cut into shapes (run grid-r4, h3).
- Sign-off's RTL check of the top passes with a note that 146 of its 15,181
  compare points rest on random cycles.
- Density, mutant survivors, pattern simulation without delays and black
  boxes in DRC and LVS, as in the README.

Left out
--------

The ECO was brought up on one build of release 1.5 and its figures on a
second placement of the base were not taken. The lane's extra DRC rules and
strict antenna deck were not run again, since the lane is release 1.5's
(runs decks-r1 and release-1.5).
