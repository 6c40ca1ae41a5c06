release-1.5: the clean-checkout build and the release sign-off
===============================================================

Release 1.5 is commit bae8e35. The specification now shares the drop limit
as 1.2% for the top and 0.3% for a lane at peak, and release 1.5 uses the
top's larger share to narrow its TopMetal2 straps over the lanes from 30 um to
20 um and the channel pair from 15 um to 10 um, as the floorplan document
derives (run grid-r4). The final stage narrows them on the routed layout
(``flow/rgc_top/tm2_straps.tcl``); the floorplan's grid is release 1.4's. The
lane is release 1.4's (its routed DEF is the same, byte for byte), and so are
the top's netlist (the ECO stage's ``6_final.v`` has the same checksum) and
its placement (the placed DEF's component section is the same). The project's
pending list is empty.

A first clean build, of commit bc7679f, stopped before the top's layout: the
final stage's content stamp was written into the layout's logs folder before
the flow had made it. Commit bae8e35 makes the folder first, and this record
is of its build.

The release was cloned into a folder of its own with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record`` (eight threads), which
wrote runs/signoff.csv. In the same checkout, ``signoff run
signoff/rgc_lane.toml --release -j 6`` and then ``signoff run
signoff/rgc_top.toml --release -j 6`` followed, while the decks below ran
beside them.

Times: build to GDS, ECO stage, views and hand-off 433 s; the recorded
sign-off of both levels and the own checks 1,466 s in all; in the release sign-off, on a machine that
ran the decks at the same time, the lane's last check ended 370 s into its
run and the top's 656 s into its.

Verdicts
--------

::

  make signoff: signed off
  SIGNOFF PASS rgc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rgc_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the top's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        69 of 69 items passed, 263 s
  PASS  lvs          11 of 11 items passed, 473 s
  PASS  drc          3 of 3 items passed, 499 s
  PASS  ir           2 of 2 items passed, 545 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

.. list-table:: Own checks (the recorded make signoff)
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +0.511 ns, hold +0.033 ns (func); shift mode setup
       +1.317 ns at its worst
   * - check-clock
     - PASS: insertion 2.794 ns, skew 0.468 ns over 12,107 registers
   * - check-trunk
     - PASS, 8 nets
   * - check-scan-shift
     - PASS, 2 chains in the lane, 12 at the top
   * - check-power-grid
     - PASS: top drop 0.908% (VDD) and 0.739% (VSS) at peak, both levels
       1.224% and 1.073% at 1.25 times; worst Metal1 share 65.0% (VSS cell
       pin), rails 53.7%; worst TopMetal2 87.0% (a tap)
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
     - 0.908% (VDD), 0.739% (VSS)
   * - placed cells, cell area
     - 16,631, 281,125 um2
     - 26,337, 497,862 um2
   * - global routing of the top
     -
     - 2 overflows, tightest area 112% (as release 1.4)
   * - TopMetal2 global density (the kit's deck)
     -
     - 52.1% (release 1.4: 76.5%)

The grid check's worst shares at 1.25 times peak on the top::

  rgc_top VDD: drop 10.9 mV at peak, 0.908% of 1.2 V against the level's 1.2%; 1.135% at 1.25 x peak, at u_lane3 (2360, 452.02)
    Metal1               43.4%  0.115 mA in 0.44 um of wire from (932.66, 1054.62) to (932.92, 1054.62)
    Metal1 cell pins     51.3%  0.08 mA in 0.26 um of cell pin from (935.82, 1160.46) to (936.015, 1159.96)
    TopMetal2            87.0%  100 mA in 12 um of wire from (1559.25, 2207.2) to (1564.5, 2211.2)
  rgc_top VSS: drop 8.87 mV at peak, 0.739% of 1.2 V against the level's 1.2%; 0.924% at 1.25 x peak, at u_lane2 (800, 452.214)
    Metal1               53.7%  0.142 mA in 0.44 um of wire from (1403.54, 1330.56) to (1403.8, 1330.56)
    Metal1 cell pins     65.0%  0.0917 mA in 0.235 um of cell pin from (1402.45, 1338.12) to (1402.55, 1338.62)
  VDD: drops at 1.25 x peak add to 1.224% (rgc_lane 0.089% + rgc_top 1.135%) against 2%
  VSS: drops at 1.25 x peak add to 1.073% (rgc_lane 0.149% + rgc_top 0.924%) against 2%

These equal the scratch layout h2 of run grid-r4 at density 0.60, whose
second placement at 0.72 read 66.5% at worst on Metal1. Against release 1.4,
the top's setup is +0.4718 ns (was +0.4717 ns), its hold +0.1009 ns (was
+0.1012 ns) and the flat check's hold +0.033 ns (was +0.034 ns), at the same
input register of the ``ds_`` port: sign-off's extraction sees the narrower
TopMetal2 above the TopMetal1 wires, and nothing else moved. The worst paths
of both levels and of the flat check, in each mode, are in
runs/paths-release-1.5.rst (``make paths-record``).

Hand-off, scan and layout decks
-------------------------------

``make handoff-check`` on the release's hand-off passed all 226 items. Its
checksums are in runs/release-1.5.sha256. Against release 1.4's list, the
top's GDS, timing views and parasitics are new, and both abstracts and the
lane's timing views and parasitics are the same. Every SDC and MANIFEST names
the new commit, and the top's SDCs give the mean clock arrival 1 ps earlier
(2.670 ns for ``clk``), from the new parasitics. The lane's GDS has a new
checksum with the same geometry (KLayout's layout comparison of the two files
finds them equal), since the stream writes its dates into the file.

The top's netlist is release 1.4's, so its stuck-at patterns and their
simulation through the chains (run release-1.4: 97.70%, 1,629 patterns,
ATPG CHECK and ATPG SIM PASS) stand for release 1.5 and were not made again.

The strict antenna deck (``make antenna-strict-top``) ran on the release's
top GDS in 731 s::

  antenna strict rgc_top: 0 gates over the deck's limits, 0 listed, 0 not allowed
  antenna strict rgc_top: PASS

The kit's extra DRC rules (``make decks-top`` with six jobs) passed on the
release's top GDS in 3,214 s::

  PASS  drc          3 of 3 items passed, 3214 s

Its report holds the same 25 M4.d markers inside the lanes' edges that face
the band as release 1.4's (the same 25 positions in the report), which
sign-off does not count and which runs/release-1.4.rst traces to the lanes'
via pads; none lies on TopMetal2 or TopMetal1, and Slt.c.TM2 found nothing.

The kit's density deck (``make density-top``) on the release's top GDS gives
TopMetal2 52.13% of the die, within TM2.c's 25% and TM2.d's 70% and under the
65% aim (release 1.4: 76.5%), and no TopMetal2 marker. The deck fails, as on
every release, on the layers that the chip's fill must make up: Activ's
global density (AFil.g), the global minimum of Metal1 to Metal5 (M1.j to M5.j)
and of TopMetal1 (TM1.c, 21.22% against 25%), and Metal1 to Metal5 in 154
windows (M1Fil.h to M5Fil.h); 161 markers in all. The other layers' figures
are those of release 1.4, in the integration notes.

What is open
------------

- The flat check's hold at the fast corner, +0.033 ns, passes with little to
  spare, and the TopMetal2 of the middle north ``VDD`` tap carries 87.0% of
  the derated limit at 1.25 times peak.
- The solver's figures move with how a strap is cut into shapes (run grid-r4,
  h3); the release draws each strap as one shape.
- Sign-off's RTL check of the top passes with a note that 144 of its 15,073
  compare points (bits of the magnitude squarers) rest on random cycles
  rather than a proof, as in the earlier releases.
