top-r5: global routing without overflow
=======================================

With the flow's usual reserves (Metal2 65%, Metal3 50%, 15% above) the first
top route ended with 2,173 gcell edges over their adjusted capacity, although
detailed routing then finished clean:

::

  [INFO GRT-9038] Overflow: 3149 tracks on 3073 gcell edges, 1725 edges short of tracks.
  Total          1265235        374205           29.58%             5 /  6 / 2173

The overflow lay in two places. The west margin, 40 um between the die edge
and the south-western lane, carries the register and test ports from the south
edge up to the band, and Metal2 there kept only a third of its tracks. The hub
in front of lanes 0 and 2 takes 310 lane pins from each side at 0.96 um pitch
and the horizontal traffic from the delta and alignment logic to both SRAM
pairs.

Lower reserves in FASTROUTE_TCL, which placement reads too, brought the first
route down to a few edges, but repair after global routing put one or two back
in the hub, and so did changes of placement density (0.55, 0.65, 0.70),
timing-driven placement, a routing target of 0.9 for the placer and cell
padding. Narrower band straps on TopMetal1 (2 um in place of 4 um, whose via
stacks block Metal2 to Metal5 under them in every row) left the hub's hot spot
where it was, and were taken back. Several of these trials were first misread,
because an incremental route that stores no congestion marker leaves the
previous report file in place (GRT-1279). The figures here come from the logs,
and the report files were deleted before the final run, so that none could be
left from an earlier one.

Placement now keeps the usual reserves, so it spreads cells as before, and
global routing alone counts more of each layer (Metal2 20%, Metal3 25%, Metal4
and Metal5 5%, TopMetal1 none), set in the hook before global routing. The
figures below are from the layout of top-r7, where signals no longer use
TopMetal2:

::

  Total          1714840        366046           21.35%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

The incremental routes after each repair stored no congestion marker and wrote
no report file.

.. list-table::
   :header-rows: 1

   * - figure
     - usual reserves
     - top-r5
   * - gcell edges over capacity, first route
     - 2,173
     - 0
   * - overflow after repairs
     - not read (stale report)
     - 0
   * - detailed routing violations
     - 0
     - 0
   * - global route wire
     - 3,255 mm
     - 3,186 mm

Detailed routing stays fast (under 30 s) at these reserves. Nothing here shows
that a route with both overflow and router violations at zero stays so when
the netlist grows.
