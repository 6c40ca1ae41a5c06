grid-r3: TopMetal1 straps across the hub, on two placements
============================================================

Run grid-r2 left the band's worst Metal1 share at 1.25 times peak at 61.1% on
the release layout (placement density 0.60) but 96.0% on a second legal
placement of the same netlist (density 0.72), against the aim of 70%. These
runs found what drives that current along the rows, changed the hub's grid at
that cause (commit 5afa9d6, with the fix of commit 24c7230 below), and
measured the new grid on both placements.

All shares are of the derated limit (0.6 mA/um on Metal1) at 1.25 times the
workload's peak, from sign-off's drop analysis (``signoff run
signoff/rgc_top.toml --only ir,antenna`` in an ``--out`` folder of its own)
and the project's check (``scripts/power_grid_check.py`` on that folder).
Each layout is the release netlist through the whole flow, floorplan to the
ECO stage: eight threads at density 0.60, six at 0.72.

What drives the row current
---------------------------

The solver's voltage file of grid-r2's second placement gives each cell's
VDD terminal voltage. Averaged over 40 um columns of the band (y = 880 to
1,380 um), the drop at peak runs from 8.54 mV at x = 1,520 um, under the
north VDD tap at x = 1,560 um and the channel's strap pair, to 9.35 mV at
x = 1,960 um, and back to 8.72 mV at x = 2,360 um over the south tap: the
TopMetal2 straps' potentials in the middle of the die differ along its width,
since each strap carries its lanes' current from the margins. The band's rows
join the straps of a net, and the worst rail pieces (x = 1,600 to 1,800 um)
lie where that slope is steepest: about 3 uV/um over the columns from
x = 1,600 to 1,760 um, and 5.4 uV/um along the Metal5 tie of grid-r2's hand
case. A row that conducts like 0.026 ohm/um through its cells (that hand
case: 0.41 ohm over 15.5 um) carries 0.12 to 0.21 mA at peak on such a slope,
and the solver gave 0.203 mA there. A Metal5
tie on every rail in parallel with the rows took only a third of it, and
4 um ties still left 76.1% (grid-r2).

The change
----------

Between the master SRAM pairs (x = 928.91 to 2,231.09 um) the band's
upright TopMetal1 straps and their TopVia2 arrays are cut out, and a 2 um
TopMetal1 strap runs across over every one of the band's 131 rails, of the
rail's net, 1.78 um from the next; a TopVia2 array (one row of up to 15 cuts)
joins it to each TopMetal2 strap of its net that it crosses. Such a strap
conducts five times as well as a 2 um Metal5 tie, so it carries the sideways
current in place of the rows. The via stacks at the feed and lane strap
positions stay and join each strap to its rail. The Metal5 ties stay only
outside the hub, on every third rail pair. ``flow/rgc_top/pdn.tcl`` sets the
region, and ``flow/rgc_top/taps.tcl`` builds it once the grid is built. In
release 1.3 signals took 136 um of TopMetal1 over the port groups' span and
1,723 um in the whole hub's part of the band, of 20,197 um in all.

The solver ties each of these TopVia2 arrays to nodes of both layers' coarser
grids, up to about 3 um beyond the array on the strap and 1.5 um beyond it on
the TopMetal2 above, so that neither node lies on the array. The project's
check stopped there ('no TopVia2 of VSS joins (1580, 869.4) and
(1588.5, 867)'), and now takes the via nearest both nodes, each within the
8 um it already allowed (commit 05bd82a); both bad cases of
``make check-power-grid-bad`` fail as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - global route
     - setup, hold (ECO stage)
     - drop VDD / VSS at peak
     - Metal1 rails VDD / VSS
     - Metal1 cell pins VDD / VSS
     - worst share
   * - release 1.3 (grid-r2 g4), density 0.60
     - overflow 4,515
     - +0.498 / +0.108 ns
     - 0.833% / 0.585%
     - 48.9% / 55.6%
     - 61.1% / 50.2%
     - 82.5% (TopMetal2 tap)
   * - grid-r2 g4, density 0.72
     - tightest 125%
     - +0.183 / +0.117 ns
     - 0.828% / 0.602%
     - 96.0% / 54.3%
     - 92.8% / 75.5%
     - 96.0% (Metal1)
   * - grid-r3 (5afa9d6), density 0.60
     - overflow 2, tightest 112%, 0.5% of the die over 100%
     - +0.468 / +0.101 ns
     - 0.803% / 0.546%
     - 47.0% / 47.0%
     - 56.1% / 59.5%
     - 78.5% (TopMetal2 tap)
   * - grid-r3 (5afa9d6 and 24c7230), density 0.72
     - overflow 1
     - +0.400 / +0.114 ns
     - 0.801% / 0.544%
     - 47.8% / 56.8%
     - 46.3% / 53.7%
     - 77.8% (TopMetal2 tap)

Sign-off's antenna and drop checks passed on both (``ir`` and ``antenna``),
and so did the project's power grid check. The clean build of 5afa9d6 then
failed sign-off's DRC on two TM1.a markers: the channel's feed at x = 1,582 um
keeps its via stacks on the two rails between the band's edge and the first
strap across, and the grid script had dropped the 1.77 um parts of the feed
above them as too short, which left each stack's 1.26 um TopMetal1 pad
alone. The same markers made the clock trunk stage keep the router's tapers,
and check-trunk failed. Commit 24c7230 keeps every such part (a part under
the minimum width now stops the script); on the second placement it gave the
same figures as 5afa9d6 and sign-off's ``drc`` passed as well, and release
1.4 is its clean build at density 0.60 (runs/release-1.4.rst). On both placements every Metal1
figure is now under 60%, so the 70% aim holds on the layout that is signed
off and on a second legal placement of the same netlist. The Metal5 that the
ties had taken is back with the router: global routing no longer overflows,
and the denser placement's setup rose from +0.183 to +0.400 ns.

Grids tried and not taken
-------------------------

Scratch layouts, same flow, with the figures of the same analysis:

.. list-table::
   :header-rows: 1

   * - change on top of 5afa9d6
     - setup, hold at 0.60 / at 0.72 (ECO stage)
     - drop VDD at peak, 0.60 / 0.72
     - worst Metal1, 0.60 / 0.72
     - TopMetal2 global density
   * - TopMetal2 straps over the lanes 26 um wide in place of 30
     - +0.487 / +0.106, +0.462 / +0.092 ns
     - 0.835% / 0.830%
     - 61.7% / 72.9% (VDD cell pin in the west strip between the SRAMs)
     - 66.9%
   * - the same, and TopMetal1 straps across the strips between the SRAMs
     - +0.397 / +0.074, +0.243 / +0.066 ns
     - 0.769% / 0.781%
     - 68.9% (VDD rail just east of the hub, above an SRAM) / 59.1%
     - 66.9%

Narrower TopMetal2 straps would bring TopMetal2's global density under the
kit's 70%, but the strips then carry the sideways current (72.9% on the
denser placement), and the strips' own straps take the TopMetal1 that
signals use across the SRAM pairs, which cost setup on both placements. The
grid keeps its 30 um straps, and TopMetal2's global density stays at 76.5%
(measured on the GDS, merged TopMetal2 area over the die).
