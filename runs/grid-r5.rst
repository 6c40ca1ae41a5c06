grid-r5: the top's grid built once, on the folded sources
=========================================================

Release 2.0 lays the top out again from the folded sources, so the grid had
to be judged on a new placement. Release 1.6 built 30 um and 15 um TopMetal2
straps in the floorplan and narrowed them to 20 um and 10 um on the routed
layout (run grid-r4). These runs built the grid once, at the final widths,
and designed the band's rails for the current that the placement puts on
them.

Method: the synthesized netlist of the folded sources (17,182 cells, the
same for every run below) through the whole top flow to the ECO stage at
8 threads, at placement density 0.60 (the release's) and 0.72 (a second legal
placement), then ``signoff run signoff/rgc_top.toml --only ir,antenna,drc``
in an ``--out`` folder of its own and ``scripts/power_grid_check.py`` (top
share 1.2%) on that folder. Shares are of the derated limit at 1.25 times
peak, and the worst Metal1 share counts cell pins as the check does. Setup
and hold are the ECO stage's figures (mode func, slow and fast corner, after
the stage), and shift is its shift-mode setup at the slow corner. Flat
figures are ``make check-flat-timing`` on the same layout. All layouts are
scratch runs; the release build of grid H is run release-2.0.

The first ``ir`` runs had no lane sign-off in their build folder, and the
solver then took the lanes at no power (117.0 mW against 390.6 mW). Every
figure below is from runs with the lane's sign-off report of release 1.6 in
place, whose lane is the same.

Grids
-----

.. list-table::
   :header-rows: 1

   * - grid
     - drop VDD / VSS at peak (0.60)
     - worst Metal1, 0.60 / 0.72
     - worst TopMetal2 (tap), 0.60 / 0.72
     - setup, hold, shift at 0.60 (ns)
     - setup, hold, shift at 0.72 (ns)
   * - h2: release 1.6's grid, built at 30 and 15 um and narrowed in the
       final stage
     - 0.906% / 0.737%
     - 82.1% (VSS cell pin at (1585, 1278), hub) / 69.8%
     - 86.7% / 86.7% (north tap at 1,560 um)
     - +0.518, +0.118, +1.148
     - +0.628, +0.132, +1.394
   * - A: straps built at 20 and 10 um, hub straps across as in 1.6
     - 0.902% / 0.758%
     - 59.0% (hub's top rows) / 69.6% (VDD cell pin at (952, 1168), where
       the hub's straps begin)
     - 87.3% / 87.1% (north tap at 1,560 um)
     - +0.398, +0.092, +0.916
     - +0.628, +0.132, +1.394
   * - B: A with the straps across running on through each master pair's
       strip
     - 0.831% / 0.670%
     - 124.3% (VDD cell pin at (2242, 1341), rows above the east pair next
       to the hub) / 56.6%
     - 83.9% / 82.9% (north tap at 2,613 um)
     - +0.494, +0.121, +0.850
     - +0.345, +0.120, +1.011
   * - C: straps along every rail of the band, Metal5 ties left out (the
       upright band straps came out 2 um wide, see below)
     - 0.869% / 0.673%
     - 52.5% / 59.3%
     - 84.3% / 83.3%
     - +0.585, +0.100, +0.975
     - +0.706, +0.102, +1.106
   * - D: C with the upright band straps at their 4 um
     - 0.870% / 0.670%
     - 78.5% (VDD cell pin at (1394, 1350), lane input buffers) / 59.3%
     - 83.8% / 83.2%
     - +0.595, +0.092, +0.999
     - +0.497, +0.109, +0.952
   * - E: D with the lane input buffers in four rows in turn
     - 0.871% / 0.671%
     - 63.1% / 74.2% (VDD cell pin at (1743, 1341))
     - 83.8% / 83.1%
     - +0.589, +0.120, +0.790
     - +0.472, +0.111, +1.048
   * - F: D with the flow's reset bypass bound at 6.6 ns
     - 0.868% / 0.670%
     - 54.6% / 56.7%
     - 83.6% / 83.0%
     - +0.151, +0.093, +1.233
     - +0.294, +0.097, +1.310
   * - G: D with a via stack halfway between each two on the ten rails next
       to each lane edge over the port groups
     - not read (see below)
     - not read
     - not read
     - +0.563, +0.091, +1.109
     - +0.381, +0.079, +0.871
   * - H: G with each new stack's Metal5 patch (chosen)
     - 0.870% / 0.670%
     - 56.8% (VSS cell pin at (1489, 1263)) / 66.0% (VDD cell pin at
       (1764, 1341), hub's top rows)
     - 83.7% / 83.1% (north tap at 2,613 um)
     - +0.561, +0.107, +0.809
     - +0.487, +0.114, +0.890

Sign-off's ``ir``, ``antenna`` and ``drc`` passed on every layout in the
table. ``scripts/tm2_spacing.py`` passed on C at both densities and on H at
0.72, and TopMetal2 covers 52.3% of H's die at 0.72 (merged area of the GDS).

Cause and fix
-------------

Release 1.6's grid read 82.1% on the new release placement. Built at the
final widths with release 1.6's straps across the hub (A), the worst share
moved to the rows where the hub's straps begin (69.6% at 0.72), and the north
tap at 1,560 um read 87.3%, over the 87.0% bar. The share map of A at 0.72
put the worst rail pieces at the hub's west end, in rows that run on west
through the strip between the west pair's SRAMs. Those rows are fed every
40 um with a Metal5 tie on every third pair, and drew their cells' current
along the rails from the ends of the hub's straps. Running the straps on
through the strips (B) fed the strips and took the tap down to 83.9%, as
their current now reached the side taps through their own TopMetal2 straps,
but on the release placement the context delay line stood in the rows above
the east pair beside the hub, which still ended at the hub's edge: 124.3%.
So the straps were laid along the whole length of every rail of the band
(C), which leaves no strap end for rows to draw from, and the Metal5 ties,
whose work the straps now do, were left out. C's upright band straps came
out 2 um wide, because its new variable took the name of the one that set
their 4 um width; D corrected it.

D read 78.5% on the release placement at a single cell pin, under lane 0's
port group. The buffers that pre_route.tcl puts beside each lane input on the
broadcast nets sat there in a block of about 14 cells in 25 um by 15 um
(0.116 mW at peak, from the solver's power list), whose current ran along one
rail 15.5 um to the next via stack. Spreading the buffers over four rows (E)
only moved the worst row (74.2% at 0.72), so it was not kept. A via stack
halfway between each two on the ten rails next to each lane edge, over the
port groups' span, halves the distance that this current runs (G). G's new
stacks lacked the Metal5 patch that the grid generator lays at each stack,
and the project's check could not place the solver's Metal5 segments of
them on any shape, so it stopped; H copies the patch with the vias and keeps
the worst Metal1 share at 56.8% and 66.0%, and the busiest tap at 83.7%.

Timing and the shift-mode target
--------------------------------

Every grid gave its own placement, and the top's setup at the ECO stage
ranged from +0.345 to +0.706 ns over the table. On H at 0.60 the flat check
gave setup +0.562 ns, hold +0.066 ns and shift-mode setup +0.976 ns, whose
worst path runs from ``rst_n`` at the southwest corner through the
synchronizer bypass to ``res_data[48]``'s reset pin in the east port column.
Two fixes were tried and not kept:

- F bounded the bypass at 6.6 ns in the flow's SDC, so that repair would
  size the reset tree for the +1.0 ns aim; shift setup rose to +1.233 ns, but
  the reset recovery from the synchronizer into the ``res_`` registers, which
  shares the tree, fell to +0.151 ns at the top.
- On H, the ECO stage was given the bypass bound at 6.35 ns, then 6.15 ns
  with sizing allowed to spend more area, for a setup repair of the paths
  that missed it: the top's shift setup rose from +0.816 to +0.831 and
  +0.865 ns, while the flat shift setup into lane 3's reset pins fell to
  +0.636 ns, since the repair rebuilt the tree that the lanes' paths share.

So the release carries H's flat shift-mode setup of +0.976 ns, under the
+1.0 ns aimed at and above the specification's zero, as a listed miss.

Not done: each grid was judged on two placements of one netlist; the lane
input buffers' power is the solver's for the stress workload alone.
