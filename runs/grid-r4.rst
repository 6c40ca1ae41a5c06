grid-r4: TopMetal2 straps for the kit's density maximum, with the top's 1.2% share
==================================================================================

Release 1.4's TopMetal2 covered 76.5% of the top's die, over the kit's global
maximum of 70% (TM2.d), because its straps over the lanes were 30 um wide to
keep the top's drop within its 0.9% share. The specification now gives the
top 1.2% and the lane 0.3% at peak (the lane dropped 0.119% in release 1.4).
These runs derived a narrower grid from the new share (floorplan document,
section 'TopMetal2 strap width'), built candidates, and judged each at the
ECO stage's layout, as in run grid-r3.

Method: each candidate is the release netlist through the whole top flow to
the ECO stage, at placement density 0.60 (the release's) and 0.72 (a second
legal placement), then ``signoff run signoff/rgc_top.toml --only
ir,antenna,drc`` in an ``--out`` folder of its own and the project's power
grid check (``scripts/power_grid_check.py``, share 1.2%) on that folder.
Shares are of the derated limit at 1.25 times peak. Setup and hold are the
ECO stage's own figures at the slow and fast corners in mode func (sign-off's
parasitics; after the repair where the stage repaired). TopMetal2 density is
the merged TopMetal2 area of the final GDS over the die (KLayout), which read
76.5% on release 1.4 as the kit's density deck did. All layouts below are
scratch runs, except that release-1.5 is the clean build of the chosen grid.

Grids built in the floorplan
----------------------------

Each of these changed ``flow/rgc_top/pdn.tcl`` (and ``taps.tcl``), and each
gave a placement of its own at both densities: the placer's result moved with
any change to the floorplan's database, though no signal uses TopMetal2.

.. list-table::
   :header-rows: 1

   * - grid
     - TopMetal2
     - drop VDD / VSS at peak (0.60)
     - worst Metal1 share, 0.60 / 0.72
     - TopMetal2 tap (0.60)
     - setup, hold at 0.60 (ns)
   * - release 1.4: 30 um straps
     - 76.5%
     - 0.803% / 0.546%
     - 59.5% / 56.8%
     - 78.5%
     - +0.468, +0.101
   * - c: 20 um straps
     - 52.6%
     - 0.922% / 0.730%
     - 62.5% / 72.0% (VSS cell pin at (798, 1353), row above the west SRAM)
     - 80.2%
     - +0.412, +0.097
   * - d: 24 um straps
     - 62.2%
     - 0.859% / 0.649%
     - 60.4% / 72.4% (VSS cell pin at (1403, 892), hub's lowest rows)
     - 80.2%
     - +0.488, +0.106
   * - e: 20 um, TopMetal2 bars over the SRAMs' far edges beside the hub
     - 52.8%
     - 0.755% / 0.570%
     - 102.5% (VDD cell pin at (934, 1062), where the hub's straps across begin) / not built
     - 68.5%
     - +0.357, +0.094
   * - f: 20 um, bars across the whole band, straps across the hub cut round the bridges
     - 53.4%
     - 0.631% / 0.588%
     - 76.9% / 77.9% (hub's top rows, under the cuts)
     - 64.8%
     - +0.437, +0.102
   * - g: 30 um over the hub and 18 um beside it, bars over both edges of each SRAM beside the hub, straps across the hub reaching the nearest strap of each net
     - not measured
     - 0.730% / 0.558%
     - 73.3% (VSS cell pin at (1518, 1346), hub's top rows) / 67.8%
     - 67.6%
     - +0.409, +0.125

Two layouts were edited in the database alone, with their placement kept, to
separate the grid's part from the placement's:

- c at 0.72 with the straps widened back to 30 um: worst Metal1 66.0% at the
  same cell pin (72.0% at 20 um), drop 0.794% / 0.700%.
- g at 0.60 with the 18 um straps widened to 30 um: the hub's worst VSS share
  fell from 73.3% to 62.7%, so narrowing the straps beside the hub drew more of
  the hub's current sideways too.

Sign-off's ``drc`` passed on c and d at both densities and failed on e, f
and g: where a bar's script remade a strap's TopVia2 arrays outside the cut,
the new arrays overlapped arrays that were already there (TV2.a and TV2.b,
1,504 to 4,528 and 3,336 to 9,428 markers), and on f the cuts round the bridges
left TopMetal1 notches (TM1.b, 34). Those scripts were not kept, so the faults
were not mended.

The bars lowered the drop and the taps' load, but wherever a strongly joined
part of the grid met rows that were not (e), or the straps across the hub
were cut (f), the rows there carried the difference. No grid built in the
floorplan kept both placements under the 70% aim, and the setup of the
release placement ranged from +0.357 to +0.488 ns with the grid alone.

Straps narrowed in the final stage
----------------------------------

No signal uses TopMetal2, so the straps can be narrowed after routing, on the
routed layout, without moving a cell or a wire: the floorplan keeps release
1.4's grid, and ``flow/rgc_top/tm2_straps.tcl`` runs before the final report.
The placement of these layouts is release 1.4's (identical component section
of the placed DEF), and the ECO stage's timing moved by under 0.01 ns (func
slow +0.4682 against +0.4681 ns, fast hold +0.1009 against +0.1011 ns, from
the TopMetal2 coupling in sign-off's extraction).

.. list-table::
   :header-rows: 1

   * - final-stage change
     - TopMetal2
     - drop VDD / VSS at peak, 0.60 / 0.72
     - worst Metal1 share, 0.60 / 0.72
     - TopMetal2 tap, 0.60
   * - h1: straps over the lanes 20 um
     - 52.4%
     - 0.910% / 0.713%, 0.905% / 0.710%
     - 68.1% / 71.5% (VSS rail at (1512, 1346), hub's top rows west of the channel)
     - 78.9%
   * - h1 at 0.72 with the channel pair narrowed from 15 to 10 um in the database
     -
     - 0.903% / 0.736% (0.72)
     - 66.5% (same rail)
     - 86.8% (0.72)
   * - h2: straps 20 um and the channel pair 10 um (chosen)
     - 52.1% (the kit's density deck on release-1.5, the clean build of h2)
     - 0.908% / 0.739%, 0.903% / 0.736%
     - 65.0% / 66.5%
     - 87.0%
   * - h3: h2 with each strap kept at its old width within 20 um of the core's north and south edges
     - 52.8% (merged area, and the kit's density deck)
     - 0.638% / 0.849%, 0.638% / 0.846%
     - 71.2% / 75.1%
     - 59.9%

The channel pair sits under the north taps at x = 1,560 um (VDD) and
1,600 um (VSS) and reaches the middle of the hub; with the lane straps
narrowed and the pair not, it drew more of the hub's current along the hub's
top rows towards it (h1 at 0.72). Narrowed in the same ratio it no longer did,
and the worst share on both placements fell under 70% (h2). The north VDD tap
then carries more of its current through the TopMetal2 where it meets the
narrowed pair: 87.0% of the derated limit, under the limit. h3 moved the drop
from VDD to VSS by a third of the share while adding only metal, which the
geometry does not explain: the solver splits each strap there into three
abutting shapes, and its figures moved with that split. h3 was not taken.
Sign-off's ``ir``, ``antenna`` and ``drc`` passed on h1, h2 and h3 at both
densities, and ``scripts/tm2_spacing.py`` (TM2.bR) passed on h1.

Chosen: h2 (commit bc7679f). Its clean build is run release-1.5.
