decks-r1: extra DRC rules, strict antenna deck, density and fill
=================================================================

Both levels were signed off in signoff-r1 with ``decks.extra_rules = false``,
no density rules and no fill, and antennas judged by sign-off's own check.
This run closes those three gaps on copies of the signed-off layouts: the
lane's and the top's ``6_final`` GDS, DEF, database and netlist and the lane's
views, copied into build/decks/snapshot with ``make`` variables pointing the
``flow/decks.mk`` targets at them. The lane GDS is the one that signoff-r1
judged (same SHA-256). The top GDS had been streamed again after that run; it
differs from the judged one only in the cells' time stamps (1,608 bytes of
74 MB, same size, DEF unchanged).

Every long run went on one core at ``nice -n 5``, three at a time, on a
machine that other jobs loaded to 12 to 19, so the times below are long.

Extra DRC rules
---------------

``signoff/rgc_lane_decks.toml`` and ``signoff/rgc_top_decks.toml`` hold the
same files and macros as the main configurations, with
``[decks] extra_rules = true``, and ``make decks-lane decks-top`` runs them
with ``--only drc``. Note that sign-off runs the extra rules by default and
leaves them out at a ``--release`` of a design over 10,000 cells; the main
configurations set ``extra_rules = false``, as at a release.

.. list-table::
   :header-rows: 1

   * - level
     - rules run
     - markers
     - time
     - verdict
   * - rgc_lane
     - 862 (590 main, 272 extra)
     - 0
     - 4,632 s (extra deck 4,236 s)
     - drc PASS
   * - rgc_top
     - 862 (590 main, 272 extra)
     - 0 counted (28 raw, at the lane cut)
     - 9,785 s (extra deck 8,901 s)
     - drc PASS

::

  PASS  drc          3 of 3 items passed, 4632 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  Number of DRC errors for maximum rule set: 0

The SRAMs are black boxes at both levels and the lanes at the top, as in the
main run; the top's run accepts each lane on the lane's signoff-r1 report of
the same GDS, and the lane's own extra rules are judged by the lane's run.

The top's extra deck wrote 28 raw markers (27 of M4.d and one of M3.d, the
0.144 um2 minimum area), which sign-off did not count. Each lies within 3 um
of a lane's edge toward the hub, and each is exactly the Metal4 pad of one of
the lane's own Via3 cells (0.20 x 0.29 um, at lane x 1,225 to 1,491 um). In
the real layout that pad sits on a Metal4 wire of the lane, 23 um long at the
first marker, and the lane's own run of the same GDS has no marker. In the
top's checked GDS the lane is cut out as a black box, and its wires are gone
while those via pads remain, so they stand alone. No layout change follows.

Strict antenna deck
-------------------

``scripts/antenna_strict.sh`` builds a copy of the kit's antenna deck at run
time in the output folder, with the edit that sign-off's closing notes for the
kit describe: a net's diode counts only from the layer that joins it, and no
net gets the diode allowance, so every gate is held to the ratio of 200. The script checks that
all four edits took, runs the copy with ``klayout -b`` on one thread, and
``scripts/antenna_strict.py`` lists each flagged gate with its worst
cumulative ratio, its cell, the nearest input pin and that pin's net from the
DEF (into the lane's DEF for a gate inside a lane). A ratio up to 220 passes
only as a row of ``scripts/antenna_strict.allow`` (level, net, ratio, reason),
which is empty; anything else fails.

.. list-table::
   :header-rows: 1

   * - level
     - gates in the GDS (GatPoly shapes)
     - flagged
     - time
     - verdict
   * - rgc_lane
     - 1.06 million
     - 0
     - 316 s
     - PASS
   * - rgc_top, lanes included
     - 10.9 million
     - 0
     - 917 s
     - PASS

The top's clean result follows from its diodes: 1,157 ``sg13g2_antennanp``
cells, one beside each lane input that the top drives (flow/rgc_top/
pre_route.tcl) and those that the router's repair placed, against 55 in the
lane. The lanes' clock pins have no diode, and none of their nets was flagged.

The margin is small, though. A copy of the strict deck that reports every
ratio from 100 up (not kept in the project) found 1,421 gates at the top, 94
of them at 190 or more, and the worst just under the limit, since the router's
repair stops at the kit's ratio:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - ratio
     - layer
   * - reg_wdata[14]
     - input4227/A, register port input buffer
     - 199.3
     - Metal5
   * - us_data[89]
     - input4357/A, upstream input buffer
     - 198.9
     - Metal3
   * - u_tables.g_table[1].u_table.tw_data[13]
     - scan input of the next flop
     - 198.2
     - Metal4
   * - tw_data[93], into every lane
     - input2976/A inside each lane
     - 198.2
     - Metal4
   * - ds_data[82]
     - input4195/A, downstream input buffer
     - 198.2
     - Metal5

A repair with a ratio margin after global routing would leave room for the
reroutes of an ECO round.

``make antenna-strict-bad`` runs the check on ``tests/cases/antenna_bad.cif``,
written by ``tests/cases/antenna_bad_gen.py``: two 0.065 um2 gates, each on
40 um2 of Metal2, one without a diode and one whose diode only Metal3 joins.
The check fails and flags both at a ratio of 617; the kit's own deck flags
only the first::

  FAIL   Ant.b    617.0 from Metal2    at (0.43, 0.00)  no DEF given  net -  over 220
  FAIL   Ant.b    617.0 from Metal2    at (0.43, 10.00)  no DEF given  net -  over 220
  antenna strict bad: FAIL

Density and fill
----------------

The kit's density rules (``run_drc.py --density_only``) were run on the
unfilled layouts, and sign-off's density deck on the filled ones. The global
rules count over the layout's extent; the window rules over 800 um windows at a
400 um step.

.. list-table:: Global density, % of the die
   :header-rows: 1

   * - layer
     - rule (min, max)
     - lane
     - lane filled
     - top
     - top filled
   * - Activ
     - 35, 55
     - 31.14
     - 31.14
     - 29.38
     - 29.38
   * - GatPoly
     - 15
     - 19.09
     - 19.09
     - 17.91
     - 17.91
   * - Metal1
     - 35, 60
     - 25.71
     - 42.58
     - 24.32
     - 43.73
   * - Metal2
     - 35, 60
     - 15.84
     - 37.42
     - 14.58
     - 38.20
   * - Metal3
     - 35, 60
     - 18.77
     - 38.44
     - 17.97
     - 38.82
   * - Metal4
     - 35, 60
     - 17.30
     - 42.01
     - 16.42
     - 42.18
   * - Metal5
     - 35, 60
     - 17.86
     - 42.80
     - 16.23
     - 42.69
   * - TopMetal1
     - 25, 70
     - 14.98
     - 41.46
     - 17.03
     - 42.94
   * - TopMetal2
     - 25, 70
     - 0 (the top's layer)
     - 0
     - 52.30
     - 52.30

Unfilled, both levels also failed the window rule on Metal1 to Metal5 (25% in
any 800 um window: 26 window markers in the lane and 156 at the top, Metal2
down to 14.4% in the lane and 7.1% at the top), and TopMetal1's global 25%.
With fill, every window rule passes at both levels, and what remains is
Activ's global 35%, at 31.1% in the lane and 29.4% at the top.

``scripts/metal_fill.py`` draws the fill into the design's own top cell of a
copy of the GDS, on the filler datatype: tiles of 5 x 2 um (Metal1 1.6 um
high), then 1.2 um squares in what is left, 0.6 um apart and 0.6 um (Metal1)
or 0.8 um (Metal2 to Metal5) from every drawn shape; TopMetal1 takes 10 um and
5 um squares 3 um apart and 3 um from the wires. SRAMs and, at the top, the
lanes are kept clear on every layer they draw on. The top takes the filled lane
in place of its lane cell first. It took 27 s for the lane (265,134 tiles) and
77 s for the top (444,276). A first top fill also filled TopMetal2, over the
lanes, and took it from 52.3% to 71.0%, over TM2.d's 70%; TopMetal2 is left
unfilled since.

Sign-off's drc and lvs on the filled copies, main rules (``make
fill-check-lane fill-check-top``). The lane's configuration leaves density to
the top, whose TopMetal2 covers the lane; the top's runs the density rules and
takes each lane as a black box on the filled lane's run::

  PASS  lvs          11 of 11 items passed, 1093 s
  FAIL  drc          3 of 4 items passed, 1792 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1579.92, 1115.10) in rgc_top

.. list-table::
   :header-rows: 1

   * - level
     - drc
     - lvs
     - time
   * - rgc_lane, filled
     - PASS, 590 rules, 0 markers
     - PASS, 10 of 10
     - 562 s
   * - rgc_top, filled
     - FAIL on AFil.g alone: 590 rules and density, 0 other markers
     - PASS, 11 of 11
     - 1,792 s

What stays open
---------------

- Activ's global density (AFil.g, 35%): 31.1% in the lane and 29.4% at the
  top. Activ can't be drawn over a cell, and the rows are full of filler
  cells (sg13g2_fill_2 covers 41% of the lane). Replacing most of them by
  sg13g2_decap_8 before detailed routing, where sign-off's closing notes
  report decap cells clean, would add about 6 to 8 points: over its
  footprint the decap cell is 50% Activ and the filler 29%. That takes a new
  layout of both levels.
- The fill is not in the DEF, so sign-off's extraction and timing do not see
  it. It keeps 0.6 to 0.8 um from every wire.
- The extra rules and the strict antenna deck ran on the snapshot only, not on
  a clean build; ``make decks antenna-strict fill fill-check`` repeats them on
  the current one.

On the release layouts
----------------------

The layouts changed after this record: the ECO stage, the band feeds, the
wider TopMetal2 straps and the lane input buffers. The release build
(runs/release-1.0.rst) is deterministic at a fixed thread count: its lane DEF
equals that of layout lane-r15 byte for byte, and its top DEF that of
top-r20. The GDS files of such rebuilds differ only in the cells' time
stamps (the same size, 1,458 of 28.4 million bytes apart for the lane). The
checks were therefore run again on copies of those layouts:

.. list-table::
   :header-rows: 1

   * - check
     - rgc_lane (lane-r15)
     - rgc_top (top-r20)
   * - extra DRC rules (``make decks-lane``, ``decks-top``)
     - PASS, 0 markers, 4,156 s
     - FAIL, 78 markers of Slt.c.TM2 on the 33 um straps, 10,994 s (finished after this record, see runs/decks-r2.rst); the run on the layout of signoff-r1 took 9,785 s
   * - strict antenna deck (``make antenna-strict-lane``, ``-top``)
     - PASS, no ratio over 200
     - PASS, no ratio over 200
   * - density rules, unfilled (``make density-lane``, ``-top``)
     - FAIL, 34 markers: Activ 31.3%, Metal1 25.9%, Metal2 15.8%, Metal3 18.6%, Metal4 17.7%, Metal5 18.3%, TopMetal1 14.5%, all under their minimum
     - FAIL, 162 markers: Activ 29.6%, Metal1 to Metal5 14.7 to 24.6%, TopMetal1 19.0% under their minimum, and TopMetal2 83.4% over its 70% maximum

Both levels are delivered unfilled, for the reasons in the integration notes'
section on fill and density. The fill above stands as the tested reference
for the integrator.

The minimum densities are the chip fill's to meet. TopMetal2's maximum is
not: the 33 um supply straps over the lanes, which the top's drop share at
the peak load asked for (runs/top-r10.rst and the release record), cover
83.4% of the die, where the 20 um straps of signoff-r1 covered 52.3%. Sign-off
does not run the density rules, so its verdict does not show this. It stays
open: narrower straps at the same pitch bring back the drop over 0.9% at the
peak load, so the way out is a slotted strap, more taps, or part of the
current on TopMetal1, none of which was tried.
