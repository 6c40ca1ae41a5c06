Power grid, TopMetal2 spacing and latency checks
================================================

Sign-off measures each level's static drop at the workload's power, but not
the drop at 1.25 times that power, the sum of the two levels' drops, the DC
current density of the supply wires and vias, the TopMetal2 spacing beside
wide lines, or latency and update rate on the final netlists. Three scripts
of our own measure these. ``make check-power`` runs them on the current
builds, and ``make check-power-bad`` runs each on a bad input that it must
fail. Like sign-off, each check fails where it cannot run: a missing file, a
row that it cannot read, or a segment that lies on no shape is a failure,
never a pass.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``check-power-grid``
     - drop and current density of both levels, and the sum of their drops
   * - ``check-power-grid-lane``
     - the same for the lane alone, without the sum
   * - ``check-tm2-spacing``
     - TopMetal2 spacing on the top's and the lane's GDS
   * - ``check-latency``
     - the workload run on the final netlists, then its latency and update rate
   * - ``check-power-grid-bad``, ``check-tm2-spacing-bad``, ``check-latency-bad``
     - each check on its bad inputs, which must fail for the expected reason

Power grid at 1.25 times peak
-----------------------------

Sign-off's power figure comes from the testbench's workload run with the
stress stimulus, over its window of full traffic, which is the peak load (see
the specification's section on it). Its static drop analysis writes, for each rail, the
voltage at every instance pin (``ir/VDD.voltage.csv``) and the current in
every connection of the solver's network in amperes
(``ir/VDD.current.csv``). The analysis is static and linear, so at 1.25 times
the power every current and every drop is 1.25 times larger.

``scripts/power_grid_check.py`` reads these files from each level's sign-off
folder, together with the database and the feed points that sign-off's script
for the rail names (``ir/VDD.tcl``), and the technology LEF. It runs in
OpenROAD's Python (``openroad -python``), which reads the database.

Drop
~~~~

The worst drop of each rail is taken over every pin in the voltage file, in
percent of 1.2 V (for VSS, the rise above 0 V). The lane may drop 0.3% and the
top 1.2% at peak (the specification's split, derived in the floorplan
document). The two levels' drops add, so the worst drop of each level
is scaled by 1.25 and the sum must stay within 2%.

Current density
~~~~~~~~~~~~~~~

A wire segment may carry 60% of the LEF's ``DCCURRENTDENSITY AVERAGE`` per um
of width, and a via 60% of the LEF's figure per cut, a derating for 125 C
junction over 20 years. The script reads the LEF, derates it, and stops where
the result differs from this table.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - derated limit
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
   * - TopMetal1
     - 15 mA/um
     - 9 mA/um
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 6 mA a cut

The current file gives only the two end nodes of each connection, so the
script finds the metal behind it in the database:

* A segment on one layer lies on a shape of the rail: a wire of the grid, a
  block pin (which sign-off turns into a wire), a feed point, or the pin of a
  macro or cell. Its width is the narrow side of the widest shape that holds
  both ends. A segment that runs from one shape into another, such as from a
  rail into a cell's pin, takes the narrower of the two.
* A connection between two layers has one end inside a via of the cut layer
  between them and the other end within 8 um of that via's cuts. The solver
  ties a via to the nearest node of each layer, and on a rail that node can
  lie a few um beyond the via, and under a 30 um TopMetal2 strap up to 6 um
  beyond the cuts of the array below it. Where no via holds either end, the
  via nearest both ends, each within 8 um, is taken: the solver ties the
  TopVia2 arrays of the band's 2 um TopMetal1 straps to nodes up to about 3 um
  beyond them on the strap and 1.5 um on the TopMetal2 above.
* The solver splits a large via array into several connections. Their
  currents are added and spread evenly over the array's cuts.

The script prints, for each rail, the worst share of the derated limit on
every layer with its place, and segments in cells' own pins on a line of
their own. Any share over 100% fails.

Note that the solver's network joins all the rail nodes under a cell's supply
pin through the cell's terminal, so a row of wide cells conducts between them
far better than its rail does. The rows then carry current from one via stack
to the next wherever the stacks' potentials differ, and the short rail pieces
between neighbouring cells, and the cell-pin segments next to them (0.26 um
against the rail's 0.44 um), carry the whole of it. The check judges every
segment as the solver gives it. Two cases are worked by hand: in run top-r10
a rail segment that reads 0.161 mA holds, between its two straps, only two
flops that draw current, 0.019 mA in all; in run grid-r2 a rail piece of
0.61 um reads 0.203 mA at peak where the cells on that 15.5 um of rail between
two stacks draw 0.030 mA, and the Metal5 tie beside it carries 0.105 mA.
Since release 1.4 TopMetal1 straps over the rails carry the current between
stacks in place of the rows: across the hub from release 1.4 (worst Metal1
share under 60% with 30 um TopMetal2 straps, run grid-r3; 65.0% and 66.5%
with 20 um straps, run grid-r4), and since release 2.0 along every rail of the
band, with more via stacks next to the lanes' port groups (56.8% on the
release placement and 66.0% at density 0.72, run grid-r5). Narrower straps
differ more in potential, and the rows carry more between them.

Bad inputs
~~~~~~~~~~

``tests/cases/power_grid_bad`` is a small grid (a DEF of one Metal5 strap, one
TopMetal1 strap and one TopVia1 array a rail) with current files in which one
Metal5 segment carries 2 mA in 2 um. At 1.25 times that is 104.2% of the
limit, and the check fails on that segment alone.
``tests/cases/power_grid_drop_bad`` has currents within their limits and a
VDD drop of 1.5% at peak. Given as both levels, it fails the lane's share,
the top's share and the sum (3.75% at 1.25 times peak).

TopMetal2 spacing
-----------------

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them
is wider than 5 um and they run side by side for over 50 um. The top's power
straps, buses and rings are the wide lines here. ``scripts/tm2_spacing.py``
reads a level's GDS in KLayout, merges the TopMetal2 drawing and pin layers
(134/0 and 134/2) flat, and keeps the parts wider than 5 um as those that
survive shrinking by 2.5 um and growing back. It then checks the space
between wide parts, and from wide parts to the rest of TopMetal2, with the
projection metric and a parallel run of more than 50 um. Each violation is
printed with its box. On the top an empty TopMetal2 layer fails, since it
points to a wrong layer map. The lane has no TopMetal2.

``tests/cases/tm2_spacing_cases.py`` writes two layouts. The bad one has two
10 um lines 3 um apart for 60 um, a 10 um line 3 um from a 2 um line, and the
two arms of one wide U 3 um apart. The check must report exactly these three.
The good one holds lines 5 um apart, a 40 um run, two 4 um lines, a line of
exactly 5 um, a narrow branch off a wide strap and a lone wide strap; the
check must pass it.

Latency and update rate
-----------------------

``tools/netlist_sim.mk`` runs the testbench's ``+test=workload`` in the
simulator on the top's final netlist with the lane's final netlist, using
the kit's cell models without delays and the kit's SRAM model. While the top
has no final netlist, the top's RTL stands around the lane's final netlist,
and the run says so. ``scripts/latency_check.py`` then reads the run's
``FIGURE latency_cycles`` and ``FIGURE updates_per_clock`` lines. The latency
from a downstream sample to its residual must be at most 16 cycles (at
ALIGN = 12), and the master table must accept at least 1.0 update a clock.
The run itself must end with ``BENCH PASS`` and exit 0, or its figures are
not taken.

``tests/cases/latency_17.log`` is a passing log with a latency of 17, which
the check must fail. A copy of the lane's netlist with one residual output
left unconnected also failed the run (its residual read ``Z``), which shows
that the gates are simulated.

Results
-------

The figures are from run release-2.0 (the recorded ``make signoff`` of the
release's clean checkout, commit 3bd2551), at the peak load: 68.1 mW a lane
and 389.8 mW for the top with its four lanes.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - verdict
   * - lane drop, VDD
     - 0.071% at peak, 0.089% at 1.25 times
     - 0.3% at peak
     - pass
   * - lane drop, VSS
     - 0.119% at peak, 0.149% at 1.25 times
     - 0.3% at peak
     - pass
   * - lane current, VDD
     - 46.6% in a 0.26 um Metal1 cell pin, 39.6% in a rail
     - 100%
     - pass
   * - lane current, VSS
     - 45.0% in a Metal1 cell pin, 38.3% in a rail
     - 100%
     - pass
   * - top drop, VDD
     - 0.870% at peak, 1.088% at 1.25 times
     - 1.2% at peak
     - pass
   * - top drop, VSS
     - 0.670% at peak, 0.838% at 1.25 times
     - 1.2% at peak
     - pass
   * - top current, VDD
     - 83.7% in the TopMetal2 of the north tap at 2,613 um; 53.2% in a
       0.26 um Metal1 cell pin in the hub's top rows, 36.0% in a rail
     - 100%
     - pass
   * - top current, VSS
     - 56.8% in a Metal1 cell pin in the hub, 39.9% in a rail
     - 100%
     - pass
   * - both levels' drops at 1.25 times
     - VDD 1.177%, VSS 0.987%
     - 2%
     - pass
   * - TopMetal2 spacing, top
     - no violation
     - 5 um over a run of 50 um
     - pass
   * - TopMetal2 spacing, lane
     - no TopMetal2
     -
     - pass
   * - latency, update rate
     - 16 cycles, 1.000 a clock, on the final netlists of both levels
     - at most 16, at least 1.0
     - pass

Every figure passes, and the worst Metal1 share, 56.8%, is under the 70%
aim. On a second placement of the same netlist at a placement density of
0.72 the same grid reads 66.0% at worst on Metal1 (run grid-r5). Release
1.6's grid, with its straps narrowed after routing, read 65.0% on its own
placement and 82.1% on release 2.0's (run grid-r5); the straps along every
rail of the band and the extra via stacks at the lanes' port groups took the
difference.

Known weak points
-----------------

The solver's Metal1 currents jump along a rail by far more than one cell
draws. In the lane's sign-off run of 2026-12-25 01:13, a VSS rail segment of
32 uA at y = 79.38 um ends in a node that has no other connection and passes
on 0.13 uA, so 32 uA leave the grid at that one node. This suggests that the
solver attaches the current of several cells at one node. Where that node lies
in a cell's own pin, a 0.26 um pin segment shows the rail's current. Such
segments are judged like any other, which is pessimistic; release 1.2's one
current failure was such a segment. Via currents are taken as spread evenly over an
array's cuts, although the cuts at the array's edge that faces the current
carry more.
