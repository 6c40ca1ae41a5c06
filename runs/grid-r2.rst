grid-r2: Metal5 ties in the band, and the Metal1 current at 1.25 times peak
============================================================================

Release 1.2 failed the project's power grid check on one Metal1 cell-pin
segment in the hub (101.4% of the derated limit on VSS at 1.25 times the
peak load) and left its worst Metal1 rails at 73.3% (VDD) and 78.4% (VSS),
over the 70% aim. These runs found what carries that current and changed the
band's grid, which is now in ``flow/rgc_top/pdn.tcl`` (commit 78bc4d3).

All figures are at 1.25 times the workload's peak (the stress stimulus over
its full-traffic window, 390 to 392 mW), as shares of the derated limit
(0.6 mA/um on Metal1), and come from OpenROAD's drop analysis as sign-off
runs it (``signoff run signoff/rgc_top.toml --only ir`` in an ``--out``
folder of its own, then ``scripts/power_grid_check.py`` on that folder),
except where a scratch run is named.

What carries the current
------------------------

Along the worst VSS rail of release 1.2 (y = 1247.4 um) the solver's
currents alternate between short pieces of rail, 0.25 to 1.5 um long, that
carry 0.13 to 0.15 mA, and the pieces beside them, which carry under 0.001
mA. The short pieces lie between the supply-pin fingers of neighbouring
cells (for example 1531.70 to 1533.50 um, between the last finger of
``u_align.smp_cur[8]`` and the first of ``u_align.smp_cur[33]``); no
resistor of the current file leaves their end nodes, so the current enters
and leaves them through the cells' own pin connections, which the file does
not list. The drop analysis joins all the rail nodes under a cell's supply pin
through the cell's terminal, so a row of wide cells (scan flops are 18.24 um)
conducts between them far better than its rail does, and the short pieces
between cells carry the row's whole current.

That current is not the row's own cells'. The rails join the TopMetal1 feeds
(fed only through the Metal5 ties) and the TopMetal2-fed lane straps, whose
potentials differ, so the rows carry current from one stack to the next. A
run with the lanes' power left out (grid g3 below on the second placement,
before the lane's sign-off report was copied into that build, so not a valid
figure of the design) read 38.5% (VDD) and 32.6% (VSS) on the Metal1 rails:
the lanes' current, carried across the band on the straps, sets most of the
difference.

A case worked by hand from the instance powers of the analysis, on the
second placement below: the VDD rail at y = 1341.9 um between the via stacks
at x = 1619.0 and 1634.5 um, which a Metal5 tie also joins, serves two rows
whose cells over that stretch draw 35.6 uW together (a buffer, an inverter,
parts of three flops, filler and a tie cell), 29.6 uA. Fed from one end only
the rail would carry at most that. The solver gives 202.8 uA on the 0.61 um
between the flop ``u_tables.u_context.g_stage[1].data[29]`` and the buffer
``load_slew5445``, while the Metal5 tie beside it carries 104.9 uA. For the
tie's drop (about 84 uV over 15.5 um of 2 um Metal5) to drive 202.8 uA, the
row must conduct like 0.41 ohm, where its 15.5 um of rail is 4.76 ohm. The
check still judges each segment as the solver gives it.

Scratch runs: ties added to release 1.2
----------------------------------------

The same analysis (OpenROAD, four threads, one net a run) on copies of the
release 1.2 sign-off database, with 2 um Metal5 ties added over rails of the
net in the band (between 5 um inside its edges and clear of the master
SRAMs by 10 um), joined to the via stacks that they overlap. Scratch runs,
not part of the flow; cell-pin current is the solver's worst on a Metal1
cell-pin segment, at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - ties added
     - VSS rails
     - VSS cell pin
     - VDD rails
     - VDD cell pin
   * - none (release 1.2)
     - 78.4%
     - 0.158 mA
     - 73.3%
     - 0.137 mA
   * - every VSS rail, x 1400 to 1760 um
     - 64.1%
     - 0.132 mA
     -
     -
   * - every second rail, x 1400 to 1760 um
     - 64.2%
     - 0.128 mA
     -
     -
   * - every third rail, whole band
     - 61.3%
     - 0.121 mA
     - 58.5%
     - 0.112 mA
   * - every second rail, whole band
     - 57.6%
     - 0.115 mA
     - 54.4%
     - 0.104 mA
   * - every rail, whole band
     - 52.4%
     - 0.107 mA
     -
     -
   * - every second rail over x 1300 to 1860 um, every third elsewhere
     - 57.6%
     - 0.115 mA
     - 54.7%
     - 0.104 mA

A 0.26 um cell pin's derated limit is 0.156 mA. The ties take the row
current off the rails that they join, and the worst spots move to rails
without a tie.

Layouts
-------

Each layout is the release netlist through the whole flow (floorplan to the
ECO stage, eight threads), with the grid changed in ``pdn.tcl``: TopMetal1
feeds every 16 um of each net over the span of the lanes' port groups
(x 1240.86 to 1919.14 um, found from the lanes' signal pins), where the
hub's logic is densest, and every 20 um elsewhere in the hub as before (162
feeds, from 146); and Metal5 ties in VDD and VSS pairs on neighbouring rails
in place of the seven pairs of release 1.2.

.. list-table::
   :header-rows: 1

   * - layout
     - ties
     - global route
     - setup, hold (flow, after ECO)
     - drop VDD / VSS at peak
     - Metal1 rails VDD / VSS
     - Metal1 cell pins VDD / VSS
   * - g3
     - a pair on every second rail pair over the port span, every third elsewhere (44 rows)
     - overflow 15, tightest gcell 113%
     - +0.608 / +0.091 ns
     - 0.822% / 0.587%
     - 67.1% / 68.3%
     - 67.1% / 79.4%
   * - g4
     - a pair on every rail pair over the port span, every third elsewhere
     - overflow 4,515 (Metal3 2,851, Metal5 1,101), tightest 133%, 3.4% of the die over 100%
     - +0.498 / +0.108 ns
     - 0.833% / 0.585%
     - 48.9% / 55.6%
     - 61.1% / 50.2%
   * - g4, second placement (density 0.72 in place of 0.60)
     - as g4
     - tightest 125%, 3.8% of the die over 100%
     - +0.183 / +0.117 ns
     - 0.828% / 0.602%
     - 96.0% / 54.3%
     - 92.8% / 75.5%

Detailed routing ended with no violations on all three. The project's check
passed on all three (no segment over 100%). g4 is the new grid: on its
layout every Metal1 figure is under 70%. Its global route overflows where
the ties take Metal5 from the hub, and detailed routing resolved it.

The second placement (the same netlist, the same grid, placed at a density
of 0.72) reads 96.0% on a VDD rail piece, the case worked above. The same
placement density pushes more of the hub's logic into fewer rows, and the
rows' conduction through wide cells, which no grid changes, sets the figure.
So the 70% aim holds on the signed-off layout but not on that second legal
placement, and that placement stays recorded as a miss of the aim.

Antenna at a lane pin (release build of g4)
-------------------------------------------

A clean checkout of commit 78bc4d3 (g4) passed every sign-off check of the
lane and every one of the top but ``antenna``::

  FAIL  antenna      0 of 1 items passed, 38 s
          fail nets: 1 nets break an antenna rule: u_align.smp_prev_frac[21] on Metal2 at u_lane3/smp_prev_frac[0] (ratio 274.92, at most 200.00)

The net runs 236 um upright on Metal2 from the band down to the lane pin
(x = 1,754 um), and the pin's diode ``lane_diode_906`` joins it on Metal3,
so on Metal2 the diode does not count. The lane's abstract gives that pin's
gate area (0.1807 um2) on Metal5, where the lane's own wiring reaches the
gate; the layout's antenna check counts no top wire below that layer against
the pin and found no violation, while sign-off's check counts the gate on
every layer. Read with an abstract that gives every gate area on every layer,
the layout's check found 11 such pins on the same layout. The top's layout
now reads such a copy of the abstract (``flow/top.mk``), so that its repair
after global and detailed routing takes those pins on; the hand-off keeps
the abstract as written.

What this leaves
----------------

- The 70% aim on the worst Metal1 share is met on the signed-off layout
  (61.1%) and missed on the second placement (96.0%, VDD rail; 92.8% on a
  cell pin). The figure follows the solver's joining of rail nodes through
  cells; the hand case gives the rail under 30 uA where the solver gives
  203 uA.
- Wider ties do not close it: on a copy of the second placement's sign-off
  database with every tie widened from 2 to 4 um (scratch run, VDD only,
  same analysis), the worst VDD rail piece read 76.1% and the worst cell pin
  0.090 mA (72.1% of a 0.26 um pin's limit), and 4 um ties would take twice
  the Metal5 that already overflows global routing.
- Ties on every rail pair over the port span cost Metal5 in the hub: global
  routing overflows, and setup after the ECO stage fell from +0.608 to
  +0.498 ns against g3.
