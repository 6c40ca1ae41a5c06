Project checks on the final layout
==================================

The block is signed off as five partitions. The sign-off command times each
level by itself, with every lane standing in the top as its timing view, and
it never shifts the scan chains. It also grounds every coupling capacitance,
as if no neighbour of a net ever switched. Our own checks cover what it
leaves out: timing and clock arrival across the whole hierarchy, timing and
noise with the coupling between nets counted, the width of the clock trunk
on the routed top, and a shift through every scan chain. They read the final
netlists, layouts and parasitics of both levels. A check that cannot read an
input or finds no result fails.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - no negative setup or hold slack, in every mode, at the slow and the
       fast corner
   * - ``check-crosstalk``
     - ``scripts/flat_timing.tcl``, ``scripts/crosstalk_session.sh``,
       ``scripts/coupling_extract.tcl``, ``scripts/coupling_spef.py``,
       ``scripts/switching_windows.tcl``, ``scripts/window_check.py``,
       ``scripts/port_reference.tcl``, ``scripts/lane_xtalk_views.tcl``
     - no negative setup or hold slack with coupling grounded at twice its
       value for late arrivals and left out for early ones wherever the two
       nets' switching windows overlap, for each level and flat, in every
       mode, at both corners; every flat arrival inside its window
   * - ``check-noise``
     - ``scripts/noise_check.py``, ``scripts/net_slews.tcl``,
       ``noise/margins.csv``, ``noise/holding.csv``, ``noise/curves.csv``
     - no net whose bound on coupled noise exceeds, at any characterized
       point, the noise rejection of a cell that receives it
   * - ``check-clock``
     - ``scripts/clock_check.tcl``
     - ``clk`` insertion at most 5.1 ns; skew of ``clk`` and of ``reg_clk``
       at most 0.7 ns
   * - ``check-trunk``
     - ``scripts/trunk_check.tcl``
     - every trunk wire at least twice its layer's minimum width, under a
       rule of at least twice the minimum width and spacing
   * - ``check-scan-shift``
     - ``scripts/scan_shift.tcl``, ``scripts/scan_shift.sv``
     - every scan flop on exactly one chain, and each chain's pattern out
       after exactly its length
   * - ``atpg-sim``
     - ``scripts/atpg_apply.py``, ``tb/rgc_atpg_tb.sv``
     - every known output and unload bit of every stuck-at pattern as the
       pattern file gives it

``make checks`` runs the first six, and ``make atpg-sim`` the last. Each
target has a twin ending in ``-bad`` that runs the check on a bad input and
passes only if the check fails there for the expected reason. ``make
checks-bad`` runs the first six twins, and the crosstalk check's two more
(``check-crosstalk-windows-bad`` and ``check-crosstalk-ports-bad``). Results
and logs are written to ``build/checks``.

Inputs
------

The lane is read from its hand-off views (``make lane-views``): the netlist
``rgc_lane.v``, the abstract ``rgc_lane.lef`` and the parasitics
``rgc_lane_slow.spef`` and ``rgc_lane_fast.spef``. The top is read from its
final layout (``make top-final``): ``6_final.v``, ``6_final.def`` and the
extraction ``6_final.spef``. The top's extraction has a single model, so its
capacitance is scaled by 1.12 for the slow corner and by 0.88 for the fast
corner, the same factors as the lane's views use. All four lane instances
take the same lane netlist and parasitics.

The timing and trace scripts run in OpenSTA and the trunk check in OpenROAD,
since they walk the timer's netlist and path objects and the database's
wires. Each timing session runs on one thread, and ``CHECK_JOBS`` (3) of
them run at a time.

Flat timing
-----------

Each mode (``func``, ``bist``, ``shift``) is timed at each corner in a
session of its own, because with two corners loaded the clock latencies of
the corners mix. A session reads the corner's Liberty for the cells and the
SRAMs, the lane and top netlists, links ``rgc_top``, reads the top's
parasitics and then the lane's under ``u_lane0`` to ``u_lane3``, and reads
the mode's constraints with the clocks propagated. The port budgets then
count from the mean clock arrival over all registers, the lanes' included.

For setup and for hold the session prints the worst slack, the total
negative slack, the number of failing endpoints and the worst endpoint. The
check fails on negative slack of either kind at either corner. It also
stops when a loaded net has no parasitics, since that means a SPEF did not
match its netlist. Only a driver without a load, such as an unused ``Q_N``,
may go without. The worst paths are kept in ``setup_path.rpt`` and
``hold_path.rpt`` and the worst endpoints in ``*_endpoints.rpt``.

``make check-flat-timing-bad`` times the functional mode with the core
period cut to 5 ns (``tests/cases/flat_timing_cut_period.sdc``). On the
top's first final layout it failed as expected::

  flat timing func  slow setup WNS  -2.601 ns  TNS -4484.800 ns   4236 failing  worst at u_tables.u_delta.lower_q[1][19]$_DFF_P_/D  FAIL

In a trial on the routed top, with the top's parasitics read under each
lane's path in place of the lane's own, the session stopped on the lanes'
loaded nets without parasitics.

Crosstalk timing
----------------

Sign-off and the flat check ground each coupling capacitance at its full
value, which is the delay when no neighbour switches. A neighbour that
switches against a net while it switches doubles the charge that the
coupling takes (a Miller factor of 2), and one that switches with it takes
none (factor 0). The check times each level's routed layout with every late
arrival at factor 2 and every early arrival at factor 0, so that setup sees
the slowest data and the latest launch clock, and hold the fastest data and
the latest capture clock. The analysis is on-chip variation with clock
reconvergence pessimism removed, so that launch and capture clocks differ
only past the pin that they share. The constraints' 5% derates stay on top.

The figure is an estimate. It holds when aggressor and victim switch with
similar slews. A fast aggressor beside a slow victim can couple more than
twice its capacitance into the victim's delay (the factor ranges from -1 to
3), and the timer takes no negative factor. The slow sessions also report
setup at factor 3 as a sensitivity, which is recorded and not judged.

The extraction is separate from the flow's. ``scripts/coupling_extract.tcl``
reads each level's final database and runs OpenRCX with the kit's rules and
``-coupling_threshold 0``, so that every coupling capacitance is kept, and
writes the netlist with the antenna diodes whose pins the extraction names.
``scripts/coupling_spef.py`` checks that the file holds coupling (it fails
on one that holds none), prints the grounded and coupling totals, and writes
the copies that the sessions read: coupling times 2 for late arrivals, no
coupling for early ones, and times 3 for the sensitivity, each with the
corner's capacitance scale of 1.12 or 0.88. The copies carry the factor in
their values because the installed OpenSTA ignores the value of
``read_spef -coupling_reduction_factor``: 0.5, 1, 2 and 5 gave the same
wire capacitance on a lane net (4.394 fF), and only 0 took the coupling out.

A session (``scripts/crosstalk_session.sh``, which runs
``scripts/flat_timing.tcl``) loads one mode at one corner, as the flat check
does, for the lane alone, the top alone with the lanes' timing views, or the
top with its four lanes flat. It reads the late copies with ``read_spef
-max`` and the early copies with ``read_spef -min`` into two named
parasitic sets, and joins them in one scene with ``define_scene
-spef_max``/``-spef_min``. Unnamed reads do not serve: each ``read_spef
-max`` then replaces the one before, and a flat read kept only the last
lane's parasitics (88,286 drivers unannotated). The session stops when a
loaded net lacks parasitics in either set.

Switching windows
~~~~~~~~~~~~~~~~~

A neighbour can only change a net's delay while both switch. Each net
therefore gets a switching window for each clock that launches it, from its
earliest arrival to its latest over all its pins, widened by its largest
slew on both sides, since an edge spreads around its mid-supply arrival.
The factors 2 and 0 are applied to a coupling capacitor only where the
windows of its two nets overlap, and it stays at its own value (factor 1)
elsewhere. Overlap is symmetric, so a capacitor, which the extraction lists
under both of its nets, takes the same factor in both sections. The rules
are:

* Windows of one clock are compared modulo its period, so a window that
  runs past the end of the period wraps to its start.
* Nets on different clocks, nets without any arrival (``untimed``) and nets
  that an asynchronous reset port reaches through cells and clear-to-output
  arcs (``any``) overlap every other net, since their edges can fall at any
  time of the other's clock.
* A net that the mode's case analysis holds (``constant``, for example
  ``scan_en`` in ``func`` and the ties) overlaps nothing. While that mode's
  paths are timed it does not switch, and its coupling is a capacitance to
  a quiet net.

The assumption behind the windows is that every edge of a net falls between
its earliest and its latest timed arrival, which holds for this design: all
logic is synchronous to ``clk`` or ``reg_clk``, the two meet only through
the synchronizers, and each reset enters its domain through a synchronizer
that asserts and releases on a clock edge. So ``rst_n`` and ``reg_rst_n``
and their buffers are the only nets marked ``any`` in ``func`` and
``bist``. In ``shift`` the bypass around the synchronizers takes both
resets to the registers' clear pins, and 13,506 nets are marked. The
windows leave out the edges that a synchronized reset causes through the
registers' clear pins, because the timer does not time through clear arcs.
Those edges come while the registers that they could disturb are being
reset themselves.

``scripts/switching_windows.tcl`` runs in each flat session of the check,
after its slack, and writes ``build/checks/crosstalk/windows/MODE_CORNER.csv``
with the header ``net,clock,period_ns,early_ns,late_ns,slew_ns``, one row
for each net and launching clock, with times in ns from the clock's rising
edge at time zero. Net names are the flat design's (``u_lane1/NET`` for a
lane net), clock nets are included with their clock arrivals, and a net
that is ``untimed``, ``constant`` or ``any`` has a row with that word as its
clock and empty times. A pin launched by one clock takes its worst arrivals
and slews from the timer (``get_property`` ``arrival_*`` and ``slew_*``),
and a pin reached by several walks its paths, which keeps the run to about
30 s on the flat design's 328,000 pins. A lane port that reaches no leaf pin
inside the lane takes the window of the top's net that drives it.

The windows come from the flat sessions for both levels. A lane net takes
the union of its windows in the four lanes, so that one copy of the lane's
extraction serves every instance. The lane's own sessions would not serve:
they assume the lane's port budgets, which the top does not hold in every
case (in release 2.1 the flat setup miss reaches lane 1's ``tw_data`` pin
about 1 ns after the lane's budget ends). The refined lane, top and flat
sessions all read copies made from the flat windows.

``scripts/coupling_spef.py --windows`` writes the refined copies for each
mode and corner (``refined_late_MODE_CORNER.spef``,
``refined_early_MODE_CORNER.spef`` and the sensitivity's at factor 3),
each with the corner's capacitance scale, and prints the share of the
coupling capacitance that overlaps. On release 2.1's layouts the windows
leave 88% of the lane's coupling and 93 to 94% of the top's at the factors
(run crosstalk-r2). Most of the rest lies beside constant nets, because
neighbouring nets are mostly bits of one bus or stages of one path and
switch in the same part of the cycle.

One pass
~~~~~~~~

The windows come from the unrefined sessions, where every late arrival
reads the coupling at factor 2 and every early one at factor 0. The refined
copies only move a coupling from those factors towards 1, so every refined
delay lies between the unrefined early and late delays, and every refined
arrival inside its unrefined window. The windows that made the copies then
bound the refined arrivals too, and a second pass could only narrow them. We
therefore use one pass, and the check shows that the bound holds: after the
refined flat sessions have written their own windows,
``scripts/window_check.py contain`` requires every refined window, from the
earliest arrival less the slew to the latest plus the slew, to lie inside
the window that made the copies, and fails on a net outside. The copies
widen every window by a guard of 10 ps on both sides, and the test allows
the same, because on a working build of run crosstalk-r2 four refined
windows ended 6 ps past their unrefined ones.
The windows are compared with their slews because a refined slew can come
out a few ps larger than the unrefined one (8 ps at most on release 2.1),
as the timer's effective capacitance is not exactly monotonic in the
coupling, while the windows with their slews stay inside.

Port budgets under coupling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays count from a reference register's clock pin, the register
nearest the mean clock arrival. Under the check the timer takes that pin's
clock early (factor 0) for hold and the port register's late (factor 2),
and it removes no reconvergence pessimism between a reference pin and a
register over the tree that they share. In release 2.1 that gave the top's
hold miss at ``ds_port_data``: most of the -0.105 ns was the reference's
own tree against itself.

The reference stands for the neighbour's register, whose clock is balanced
against this block's nominal insertion delay, and the coupling on our tree
does not move the neighbour's clock. The crosstalk sessions therefore count
the port budgets from the reference register's nominal arrival, at factor 1,
early for hold and late for setup, as the flat check does. A session at
factor 1 records that arrival first (``scripts/port_reference.tcl``), and
the session under the check sets each port delay as that number from the
clock edge. The coupling on the block's own tree then shows as skew between
the port register and the neighbour, which is what it is. With both
factors at 1 the figures equal the flat check's (``make
check-crosstalk-unity``).

Lane crosstalk views
~~~~~~~~~~~~~~~~~~~~

At the top's own level the lanes are timing views. The model writer takes
every clock-to-output arc from late arrivals, so one view per corner would
give the top's hold the lane's arcs at factor 2. ``make lane-xtalk-views``
(``flow/xtalk_views.mk``) writes two views per corner into the lane's views
folder, ``rgc_lane_CORNER_xtalk_late.lib`` from the lane's copy at factor 2
and ``rgc_lane_CORNER_xtalk_early.lib`` from its copy without coupling, each
in a session of its own with one corner, the lane's constraints without the
port driver and zero source latency, as the nominal views are written. The
top's sessions read the late view for late arrivals and the early view for
early ones (``define_scene -liberty_max`` and ``-liberty_min``, the early
view read with ``read_liberty -min``). A trial on the top at the slow
corner showed that the early view's arcs take effect for hold: the earliest
arrival through ``u_lane1/res_data[5]`` read 3.132 ns with both views, as
with the early view alone, against 3.361 ns with the late view alone, and
the latest read 5.575 ns, as with the late view alone.

``make check-crosstalk`` prints the unrefined figures (factors 2 and 0 on
every coupling) and the refined ones for each level, mode and corner, and
judges the refined ones and the containment test. The unrefined results
stay in ``build/checks/crosstalk/LEVEL_MODE_CORNER`` and the refined ones in
``build/checks/crosstalk/refined``.

``make check-crosstalk-unity`` reads copies at factor 1 for late and early
arrivals and compares the flat figures with the flat check's, which must
agree within 5 ps. That shows the named sets are the ones timed.
``make check-crosstalk-bad`` times the lane with ten times its coupling,
which must fail setup, and feeds the extraction with its coupling taken out
to ``coupling_spef.py``, which must refuse it.
``make check-crosstalk-windows-bad`` takes the functional mode at the slow
corner. Every window cut to the point halfway between its earliest and
latest arrival must leave refined arrivals outside. The lane nets' windows
taken from the lane's own session in place of flat must fail too: copies
are made from them, the refined flat session is run on those copies, and
its arrivals must fall outside the windows that made them.
``make check-crosstalk-ports-bad`` times the top with the register of
``ds_data[41]`` clocked 1.5 ns late (``tests/cases/crosstalk_port_clock_late.sdc``),
which must fail hold there although the reference keeps its nominal
arrival.

Crosstalk noise
---------------

While a net's driver holds it low (or high), a neighbour that switches
couples a glitch onto it. The check bounds that glitch on every net of both
levels and compares it with what the cells that receive the net tolerate.
It reads the crosstalk check's extraction and switching windows, the cell
tables in ``noise/`` and the fastest transition of every driver in any mode
at the fast corner (``scripts/net_slews.tcl``). At the top, a net that runs
into a lane takes the lane's port net with it, with its coupling,
capacitance, resistance and receivers, and a lane output takes its driver
inside the lane. An input port of either level is held by the constraints'
driving cell (``sg13g2_buf_4``), and an output port is held to the smallest
margin of any cell at each point, since its receivers are outside.

The model
~~~~~~~~~

Take the victim as one node behind a resistance :math:`R` with all its
capacitance :math:`C = C_g + \sum_i C_{c,i}` on that node, where
:math:`C_{c,i}` is the coupling to aggressor :math:`i` and :math:`C_g` the
grounded capacitance, both at the slow corner's scale of 1.12 (scaling
every capacitance up raises the glitch). An aggressor that ramps by the
supply in time :math:`T_i` injects :math:`C_{c,i} V_{DD} / T_i` during the
ramp, and :math:`C \, dV/dt = I - V/R`. As a fraction of the supply, the
peak at the end of the ramp is

.. math::

   V_i = \frac{R \, C_{c,i}}{T_i}
         \left( 1 - e^{-T_i / (R C)} \right)

which tends to the charge-sharing share :math:`C_{c,i}/C` for :math:`T_i
\ll RC`. The check adds the peaks of the aggressors that can switch
together, in the same direction. :math:`T_i` is the driver's 20 to 80%
slew at the fast corner taken as the whole ramp. The kit has Liberty at
three corners only, and the fast corner's edges are the fastest of any
point, so every point takes them. A net whose share :math:`\sum_i
C_{c,i}/C` stays under every limit that it can meet (margins and curve
heights at every point) passes without further work, since no step can
give more.

Integrating the node equation over the whole glitch, with the node at rest
before and after, gives its area in supply-seconds

.. math::

   A = \int V \, dt = R \sum_i C_{c,i}

over the aggressors that switch. For one aggressor much faster than
:math:`RC` the node jumps to :math:`C_c/C` and decays with time constant
:math:`RC`, whose area :math:`C_c/C \cdot RC = R C_c` agrees. The check
gives the glitch the equivalent rectangular width :math:`w = A / P`, where
:math:`P` is the bound on its peak. A receiver that filters like a low-pass stage (a
response to a unit impulse that is positive and falls with time) sees the
most at any moment from a glitch of peak at most :math:`P` and area at
most :math:`A` when the whole area sits in one block of height :math:`P`
just before that moment. So the rectangle of height :math:`P` and width
:math:`A/P` is the worst glitch that the bound allows, and a peak or area
taken too large only makes it worse. For one fast aggressor the width is
about the victim's time constant :math:`RC`, 50 ps to 1.5 ns on these
layouts.

The holding resistance is a secant, the deviation of half the supply over
the current that the driver then returns. The driver's current is concave
in the deviation, so for a glitch under half the supply the real driver
returns more current than the resistance does, and both peak and area come
out larger than the real ones.

Refinements
~~~~~~~~~~~

Release 2.1 took each holding resistance and each margin at its own worst
point, all of the net's wire resistance in front of all of its
capacitance, every aggressor's edge at its driver, every aggressor
switching at once, and the DC margin. That figure is still printed as
"unrefined", beside the steps below, which the check applies in turn and
counts after each.

Per point. The cells are characterized at 45 points (five sections of the
MOS library, 1.08, 1.20 and 1.32 V, -40, 25 and 125 C). At each point the
driver's holding resistance at that point is judged against the
receivers' margins at the same point, and the net takes its worst point.
A point missing from a table stops the check.

Curves. Each receiver's pin and quiet level has, at each point, the
largest height of a rectangular pulse that it tolerates at a few widths
(``noise/curves.csv``). The peak is judged against the curve at the
glitch's width :math:`w`. The curve falls with width, so a width between
two measured ones takes the next wider one, and a width beyond the widest
takes the DC margin (or the widest width's height, if that is lower). A
point without a curve keeps its DC margin at every width.
Where a curve rises between two measured widths, a width between them
takes the lower of the two heights, since the next wider one no longer
bounds it. Where a curve stands below the DC margin, which a receiver
that filters like a low-pass stage would not show, the check still takes
the curve as measured. The reader refuses a curve whose widest width stands more than
0.2 of the supply above its DC margin, because the DC margin would then
be no fair stand-in for the widths beyond it. The slowest receivers do
not quite settle within the widest width of 800 ps, hence the allowance:
64 of the 39,240 curves of ``make noise-cells`` stand more than 0.1
above their DC margin there (at most 0.173, ``sg13g2_dlygate4sd3_1``,
the four-input gates and the SRAM's BIST inputs).

Coupling site. The extraction names the node of each coupling capacitor
on both nets and gives each net's resistor network. The check takes the
victim's resistance for aggressor :math:`i` as :math:`R_i = R_h +
R_{path,i}`, the holding resistance plus the wire from the driver to the
coupling node along the network (at the top, across the lane pin into the
lane's port net), instead of the sum of every resistor of the net, side
branches included. The aggressor's edge is taken at its own coupling
node: the driver's ramp through one pole at the aggressor wire's Elmore
delay :math:`\tau_i` to that node, with its grounded capacitance at the
fast corner's scale of 0.88 and no pin or coupling capacitance (both left
out make it shorter), has its steepest slope as a ramp of

.. math::

   T_i' = \frac{T_i}{1 - e^{-T_i / \tau_i}}

Then :math:`V_i` takes :math:`R_i`, :math:`T_i'` and the net's whole
:math:`C`, and :math:`A = \sum_i R_i C_{c,i}`. Three things are assumed.
The resistor network is a tree from the driver, as in every net of both
extractions (on a network with a loop the check takes the shortest path,
which still bounds the driving-point resistance, and leaves that
aggressor's edge at its driver). In an RC network fed at one node, no
node rises above the fed node's peak, so the receivers see at most the
glitch at the coupling node, and the area at any node is at most :math:`R_i
C_{c,i}`. Both are bounds. The lumped node with the whole capacitance at the
coupling site and the single-pole edge are estimates, as release 2.1's
lumped node was. The lumped node holds where the victim's wire spreads
the injected charge over its capacitance within the aggressor's edge, so
the check takes the coupling site only where :math:`R_{path,i} \, C \le
T_i'` and keeps all of the net's wire in front elsewhere. On release 2.1's
layouts that keeps release 2.1's resistance for 0.8% of the lane's
couplings and 5.5% of the top's. The edge holds where the aggressor's
wire is no sharper than one pole of its Elmore delay. Left at the
drivers, the edges would add fewer than ten net levels at either level,
so the estimate carries little.

Windows. The crosstalk timing check writes each net's switching window for
each mode, corner and launching clock
(``build/checks/crosstalk/windows/<mode>_<corner>.csv``). A noise window
spans the fast corner's earliest arrival to the slow corner's latest,
widened by the larger slew on both sides. The slow corner is hot, and at
1.08 V the cold slow section can be slower: on the kit's models a chain of
``inv_1``, ``nand2_1``, ``nor2_1`` and ``buf_1`` ran 2.8% slower at -40 C
than at 125 C in the slow section, while a chain of ``nand4_1``,
``nor4_1`` and ``dlygate4sd3_1`` ran 9% faster. The check therefore
stretches every window's late end by 5% of its arrival. Each window is
also extended by the victim's decay, :math:`RC \ln(P/m)` with the
unwindowed peak :math:`P` and the lowest margin :math:`m`, past which the
glitch is under every margin.

In each mode, aggressors on one clock add only where their windows overlap
modulo the period, and the check takes the moment at which most of them
do. Since the fast corner's arrivals are about half the slow corner's, a
functional-mode window on release 2.1's layouts covers a median 62% of
the period (11% in shift), so most aggressors of a net meet at some
moment and the step removes fewer nets than the others. Aggressors on different clocks, ``untimed`` ones and ``any`` ones
(reached by an asynchronous reset) overlap everything. A net that the
mode's case analysis holds is quiet in that mode. Peak and area are each
taken as the largest over the moments, which bounds both. A glitch at a
scan flop's ``D``, ``SCD`` or ``SCE`` pin counts only where its window
meets the capture's setup-to-hold window, from the earliest arrival of the
flop's clock net less the setup (0.80 ns) to its latest arrival plus the
hold (0.15 ns), the largest entries of the flop's setup and hold tables at
the slow corner (the fast corner's are smaller). Clock pins, reset pins,
the clock gate's pins, the SRAM's pins, logic inputs and output ports
count a glitch at any time. A lane net takes the union of its windows over
the four lanes, and a lane port net that the flat design names by its top
net takes that net's windows. A net that needs a window and has none
stops the check.

Case analysis holds ``scan_en`` and ``test_mode`` at different values in
different modes. ``scan_en`` switches between shift and capture with every
register's state held and the clocks stopped, so a net that case analysis
holds is quiet only if it stays constant through every change of mode
while register state matters. The check reads the modes' constraints,
takes every port that they hold at different values, and marks the nets
that those ports reach through logic. Those nets switch at any time
against clock, reset and clock-gate pins and against every net that
reaches such a pin through logic, in every mode, and never against data
pins, because no clock edge comes during the change. Their edges come
from the slews sessions, which time constant nets too.

Classes and reports
~~~~~~~~~~~~~~~~~~~

The check counts net levels (a net and a quiet level) over their limit
after each step, by class: lane port nets and lane logic at the lane
level, and at the top the port nets, long nets (0.1 pF of wire
capacitance or more, lane port nets included) and the rest. A net that
cannot be judged (no driver, more than one, no table row for a cell) is
counted as over. For each net over its limit it reports the point, the
mode, the width, the receiver that sets the limit and the aggressor that
contributes most, and for all of them whether a holding driver four times
stronger, coupling halved by spacing or a repeater halfway (a
``sg13g2_buf_4`` driving each half) would bring the net under its limit.
``build/checks/noise/report.csv`` holds every judged net.

Bad cases
~~~~~~~~~

``make check-noise-bad`` runs the check on five bad inputs, and each must
fail for its own reason. Holding resistances a thousand times their value
must leave nets over their margin. Curves with their widest width raised
to the full supply must be refused by the reader. In a copy of the lane's
extraction a lane clock net (the first into a scan flop's clock pin) gets
0.5 pF of coupling to ``scan_en``, and it must fail at the windows step
with ``scan_en`` as its largest aggressor. A second clock net gets 0.5 pF
to ``us_data_q[1]``, whose windows are moved half a period away from
every other net's, and it must still fail, since a clock pin counts a
glitch at any time. A lane logic net with over three quarters of its
capacitance in coupling gets every resistor at ten thousand times its
value, so that its coupling sits far from its driver, and it must fail at
the coupling site step.

Noise margins, holding resistances and rejection curves
-------------------------------------------------------

The kit's Liberty has no noise tables, so ``make noise-cells`` measures
them with ngspice on the kit's MOS models and cell netlists, for every cell
type in ``noise/cells.txt`` (all that the two layouts use) and for the lane
SRAM. ``scripts/noise_cells.py`` writes one deck for each cell, pin and
test into ``noise/decks`` (the rejection curves into
``noise/decks/curves``), runs them three at a time, and writes
``noise/margins.csv``, ``noise/holding.csv`` and ``noise/curves.csv``. The
points are the five process sections of the MOS library (typical, slow,
fast and the two skewed ones), 1.08, 1.20 and 1.32 V and -40, 25 and
125 C. Every table has one row for each pin, level and point (such as
``mos_ss/1.08V/125C``), with margins and heights as fractions of that
point's supply, so that a check can take a margin and a holding
resistance of one die together. ``make noise-curves`` reruns the curves
alone on the margins already in ``noise/margins.csv``.

A receiver's margin belongs to an input pin and a quiet level. The pin is
held at its quiet level shifted by v towards the other rail, with the other
inputs at every assignment that lets the output follow the pin, and the
margin is the largest v for which every output stays within 10% of the
supply of its quiet value. Combinational cells take a DC sweep in steps of
0.001 of the supply. Flip-flops and the clock gate take transient tests at
their ports, with v bisected to 1/256 of the supply: a data or scan pin is
held at the shifted level from 4 ns before a capture edge to 2 ns after it,
and the captured Q must be right; the reset pin is shifted for 4 ns and the
stored value must hold; the clock pin is shifted up from low or down from
high for 4 ns and returned, with the data opposite to the stored value, and
Q must not move; the clock gate's output must pass no pulse where its
enable is low. At each point the worst assignment is kept.

A driver's holding resistance belongs to an output pin and the level that
it holds. With the inputs at each assignment that gives that level, the
output is forced to half the supply and the current read; the resistance
is half the supply over that current, the weakest assignment taken.

The SRAM is not simulated whole. Each input pin is traced through the
macro's netlist to the leaf cell that it drives, which is characterized as
the pin's first stage, and each data output is the output of its last
stage. Those leaf cells have no Liberty, so their functions are written in
the generator. The stages take curves like any cell of their kind.

Rejection curves
~~~~~~~~~~~~~~~~

The margin is a level held indefinitely, but a crosstalk glitch is short,
and a cell filters a short glitch. A pin's curve gives, for a glitch width
w, the largest height h that the pin tolerates. The crosstalk check gives
each glitch the equivalent rectangular width w = (area of the glitch) /
(its peak), so the curve is measured with the glitch that is worst for a
given peak and area.

For a receiver that acts on its input like a linear low-pass stage with
impulse response k(t) >= 0, the output is

.. math::

   y(t) = \int k(t - s) \, v(s) \, ds

and among all glitches with 0 <= v <= h and area h w, y(t) is largest when
v = h on the set of length w where k(t - s) is largest. For k that rises
to one peak and falls (an RC stage or a chain of them) that set is one
interval, so the worst glitch is a rectangle of height h and width w placed
just before t. A curve measured with rectangles therefore bounds every
glitch with the same peak and equivalent width. A rectangle of width w also
contains, point by point, every rectangle of the same height that is
narrower, so the tolerated height falls with width. A glitch whose width
lies between two measured widths takes the curve at the next wider one, and
a glitch wider than the widest measured width takes the held-level margin
from ``noise/margins.csv`` at the same point, or the height at 800 ps where
that is lower (below).

The widths are 25, 50, 100, 200, 400 and 800 ps. At the fast corner the
check's aggressor edges are 8 to 50 ps and the victims' time constants
reach some hundreds of ps, so the narrowest glitches are about 25 ps wide
and 800 ps is well beyond the cells' own response, where the curves have
settled near the held-level margin.

The pulse rises in 5 ps and stays at h for exactly w. Its falling edge
needs care. It couples through the cell's gate-drain capacitance into the
output, against the output's level. In a trial with a 5 ps fall at every
width and 2.83 fF on the output, the curves of ``sg13g2_nand2_1`` and
``sg13g2_inv_1`` settled as much as 0.076 of the supply under their
held-level margins at 800 ps (0.336 against 0.412 for ``sg13g2_nand2_1``
pin A quiet high at ``mos_ff/1.32V/125C``). A real glitch does not fall
that fast. In the check's model an aggressor ramp of length T drives a
victim node with time constant :math:`\tau`, the glitch decays as
:math:`e^{-t/\tau}` after the ramp, and its equivalent width is

.. math::

   w = \frac{T}{1 - e^{-T/\tau}}

For a given w the decay is fastest at the longest ramp,
:math:`T_{max}` = 50 ps, which gives
:math:`\tau_{min}(w) = -T_{max} / \ln(1 - T_{max}/w)` for w over 50 ps
and no bound below. A linear fall from h to 0 in :math:`\tau` is at least
as steep at every level as the decay from the same peak. The pulse at each
width stands for the glitches wider than the width below it, so it falls
in :math:`\tau_{min}` of the width below, and in no less than 5 ps:

.. list-table:: Pulses of the rejection curves
   :header-rows: 1

   * - width (ps)
     - 25
     - 50
     - 100
     - 200
     - 400
     - 800
   * - fall (ps)
     - 5
     - 5
     - 5
     - 72
     - 173
     - 374

Where the fall gets slower (100 to 200 ps) the curve can rise, and the
rule of the next wider width still holds, because each width bounds its
own interval. Between widths with the same fall the pulses contain each
other, so a rise of more than one bisection step there stops the
generator. A smaller rise is taken as the bisection's spread, and the
wider width takes the narrower one's height. The curves hold only for aggressor
ramps of at most 50 ps (``AGGRESSOR_RAMP`` in the generator), which the
check must keep to.

Each output carries the smallest input pin capacitance of the listed cells
in the typical Liberty (1.48 fF) and no wire, the lightest load that a net
can have, since a heavier load filters more. The pulse starts from the
quiet level, with the other inputs at each assignment that lets the output
follow the pin, and the outputs must stay within the 10% band of the held
test from the pulse's start until 0.5 ns after it has fallen. The height is
tried at the full supply first and then bisected to 1/128 of the supply,
and the passing height is kept, rounded down to 0.001.

Clock and reset pins of the flip-flops and the clock pin of the clock gate
take a pulse at any time, so their curves come from their held tests with
the 4 ns shift replaced by the pulse at 2.5 ns, and Q, Q_N or the gated
clock are watched until 1.15 ns after the widest pulse has fallen. Data,
scan and enable pins (``D``, ``SCD``, ``SCE``, ``GATE`` and the SRAM stages' ``D``,
``BE`` and ``BI``) keep their held-level margin at every width. Their
held test keeps the shifted level from 4 ns before the capture edge to
2 ns after it, so it contains, at the same height, a pulse at any offset
to the edge, which a scan of offsets would only approach. Their rows say
``held level``.

The curves are simulated at 1.08 and 1.32 V and at -40 and 125 C, in all
five sections, which is 20 of the 45 points, because all 45 would take
2.25 times as long as the run below (about 1.9 hours on three jobs). A
point at 1.20 V or 25 C takes the lowest of the four simulated points of
its section, less one bisection step, and its row names that point. This is safe where the heights change monotonically
between the simulated supplies and temperatures. A run of the generator
with every point (``--every-point``) on ``sg13g2_inv_1``,
``sg13g2_nand2_1``, ``sg13g2_nor4_1`` and ``sg13g2_dlygate4sd2_1`` (16
curves, with the same 1.48 fF load) put none of its 2,400 values at 1.20 V
or 25 C under the value that the fill gives there, and the closest equalled
it.

The tables took 1,744 s and the curves 2,984 s, both on three jobs
(``make noise-cells`` before the curves were added, then ``make
noise-curves``). At the same point, the standard cells' curves lift the
held-level margin by a median of 0.203 of the supply at 50 ps and 0.038 at
200 ps, and not at all at 800 ps, where they have settled. The kick of the
5 ps fall still shows at the narrow widths. At 50 ps, 1,030 of the 4,800
simulated rows of the standard cells lie under their held-level margin,
668 of them by more than 0.05, and the share grows with the drive strength
(17% of the ``_1`` rows, 26% of ``_2`` and half of ``_4`` to ``_16``),
because a large driver has a large gate-drain capacitance and here drives
the lightest load. At 200 ps no row lies more than 0.049 under. At 800 ps,
170 of the 5,524 simulated rows with pulses lie more than one bisection
step under their held-level margin, by at most 0.049 (the SRAM's
``A_DLY`` and ``B_DLY`` quiet low at ``mos_sf/1.08V/-40C``), since the
374 ps fall still kicks the output. Those glitches wider than 800 ps
therefore take the lower of the two figures.

.. list-table:: Smallest margins and heights and largest holding resistance (make noise-cells and make noise-curves)
   :header-rows: 1

   * - figure
     - value
     - where
   * - smallest held-level margin
     - 0.364 of the supply
     - ``sg13g2_nor4_1`` and ``sg13g2_nor4_2``, D quiet low, ``mos_fs/1.32V/125C``
   * - median of the rows' worst held-level margins
     - 0.449
     - all 872 rows (256 of the cells, 616 of the SRAM's pins bit by bit)
   * - smallest height at 25, 50 and 100 ps
     - 0.234 (0.226 at a filled point)
     - ``sg13g2_inv_16`` A quiet low, ``mos_ss/1.08V/-40C``, ``mos_ss/1.08V/125C`` and ``mos_fs/1.08V/125C``
   * - smallest height at 200, 400 and 800 ps
     - 0.359 (0.351 at a filled point)
     - ``sg13g2_nor4_1`` and ``sg13g2_nor4_2``, D quiet low (C too from 400 ps), ``mos_fs/1.32V/125C``
   * - median lift over the held-level margin at the same point, 50 and 200 ps
     - 0.203 and 0.038
     - standard cells, simulated points
   * - largest holding resistance
     - 19.9 kOhm
     - ``sg13g2_nor4_1`` holding high, ``mos_ss/1.08V/25C``
   * - rows whose worst margin lies at another point than any worst holding resistance
     - 872 of 872
     - the worst resistance lies at ``mos_ss/1.08V/125C`` in 224 of 238 rows and at ``mos_ss/1.08V/25C`` in 14

At ``mos_ss/1.08V/125C``, where most drivers hold worst, the margins are a
median of 0.035 of the supply above their own worst (at most 0.090), which
is what a check gains by taking both at one point.

``make noise-cells-bad`` gives the generator a cell that the kit lacks,
which must stop it before it writes a deck. ``make noise-curves-bad`` gives
it the widths 25, 50, 200, 100, 400 and 800 ps, which must stop it before
it writes a deck, since a glitch would then take the curve at a narrower
width.

Clock insertion and skew
------------------------

The design is loaded as for flat timing, at the slow corner in the
functional mode. At every edge-triggered register's clock pin the rising
clock arrival is taken midway between its early and late value, which with
the constraints' even 5% derates is the arrival without derating. The
arrival at the clock's own port is subtracted, so the figure is the
insertion delay from the port.

For ``clk`` the check prints the minimum, maximum and mean over each
partition and over all five, with the earliest and latest pins. The largest
insertion must be at most 5.1 ns, and the spread between the earliest and
the latest register over all five partitions (the skew) at most 0.7 ns.
``reg_clk`` reaches registers of the top only, and its skew is held to the
same 0.7 ns. The SRAMs' clock pins are listed apart with their insertion
and are not held to the limits. The check also fails on a register clock
pin that no clock reaches. Every pin's insertion is written to
``clk.txt`` and ``reg_clk.txt``.

``make check-clock-bad`` reads the top's parasitics with ten times their
capacitance, which slows the trunk and the top's tree but leaves the lanes'
own trees as they are. On the top's first final layout it printed::

  FAIL clk insertion 13.681 ns over 5.100 ns
  FAIL clk skew 5.544 ns over 0.700 ns

Clock trunk widths
------------------

The check reads the top's final DEF with the technology, cell and SRAM LEFs
and the lane's abstract. From each lane's ``clk`` pin it walks back through
the trunk's buffers to the ``clk`` port. Every net on the way is a trunk
net: the port's net, the nets between the buffers and the net into the lane
pins. A cell with more than one input on the way, or a walk that ends
elsewhere than at ``clk``, fails the check.

Each trunk net must carry a non-default rule that gives every layer the net
uses at least twice the layer's minimum width and twice its minimum
spacing. Every wire segment of the net, vias aside, must be at least twice
its layer's minimum width. The router tapers a wire to the default width
where it enters a pin, and such segments count like any other, because they
carry the same current. For each net the check prints its rule and the
narrowest segment on each layer. For a failing net it also prints the
number and total length of the narrow segments and the worst one, with its
place and whether it is tapered.

``make check-trunk-bad`` takes the rule off the net into ``u_lane0/clk`` in
a copy of the DEF, so that the net's wires fall to the default width. On
the top's first final layout that net was ``clknet_leaf_1_clk``::

  FAIL clknet_leaf_1_clk has no non-default rule
  FAIL clknet_leaf_1_clk: 11 segments, 210.620 um in all, under twice the minimum width, such as Metal5 0.200 um wide and 105.600 um long at (1576.220, 1363.220)

Scan shift
----------

The check runs on the lane alone and on the top with its four lanes. It
first traces the chains in the netlist and then shifts a pattern through
them in the simulator.

The trace follows each chain from ``scan_in[i]`` to the ``SCD`` pin of the
next scan flop, then from that flop's ``Q``, through any buffers, delay
cells and inverters that repair put on the way, until it meets a
``scan_out`` port. The chain must end at ``scan_out[i]``. A net that reaches
no scan input or more than one, and a flop reached twice, fail the trace.
So do a flop with a scan input that lies on no chain and a register that
has no scan input at all, SRAMs aside. The trace writes
each chain's length and polarity for the testbench, and its flops in order
to ``chains.txt``.

The simulation uses cell models made from the kit's Liberty by Yosys
(``read_liberty``). Their flops assign with non-blocking assignments, so a
clock that passes more buffers than another's does not race its data. The
clock gate ``sg13g2_slgcp_1``, which those models leave out, is modelled at
the end of the testbench file, and an unknown enable passes no clock edge
there. The SRAMs are empty boxes, since their outputs play no part in a
shift. The run is four-state and starts with every flop unknown. Test mode
and scan enable are held high, the resets released, and one tester clock
drives ``clk`` and ``reg_clk``. Each chain gets its own pseudo-random bit
stream for the longest chain's length plus 256 clocks, and its ``scan_out``
must follow the stream delayed by exactly the traced length, inverted where
the trace says so. For a chain that does not, the testbench prints the
length that fits, if any.

``make check-scan-shift-bad`` makes two copies of the lane's netlist. In the
first, the first scan flop's ``SCD`` is tied low, and the trace refused it::

  FAIL chain 0: after 369 flops, g_tap[0].u_table.write_addr_q[4]$_DFF_P_/Q reaches 0 scan inputs ()
  FAIL 624 of 1987 scan flops are on no chain, such as bin_e3[0]$_DFF_P_, ...

In the second, the first clock gate's ``SCE`` is tied low. The trace cannot
see that, and the shift failed on both chains, whose flops share that
gate::

  ERROR: scripts/scan_shift.sv:128: chain 0: 993 flops traced, pattern never out
  ERROR: scripts/scan_shift.sv:128: chain 1: 994 flops traced, pattern never out
  SCAN SHIFT FAIL: 2 of 2 chains

The cell models take an unknown reset pin as released, so a broken reset
bypass in test mode does not show here. Both clocks come from one tester
clock, so a chain that mixed the two domains would still shift. Neither
the capture cycle nor the chains' balance is checked.

Stuck-at patterns in simulation
-------------------------------

The scan shift check shows that the chains shift. This check applies the
stuck-at patterns of ``make atpg`` through them, so that the pattern
generator's reading of the Liberty is checked against the kit's Verilog
models. ``scripts/atpg_apply.py`` turns a level's pattern file into
``$readmemb`` files and two headers, after checking the netlist's sha256
against the file and every port bit of the design against its lists.
``tb/rgc_atpg_tb.sv`` runs the chain test from unknown flops, then loads
each pattern through all chains in parallel with ``scan_en`` high, applies
its inputs with ``scan_en`` low, compares the outputs, pulses one capture
clock on ``clk`` and ``reg_clk`` together and compares the unload, which
overlaps the next load. An X in the file is not compared, and an unknown
value where 0 or 1 is expected fails. The simulation is four-state, with
the kit's cell models and no delays. The SRAMs are a stand-in that draws a
random word at every capture, since the patterns take their outputs as
unknown; ``+sram_unknown`` (``ATPG_SIM_PLUSARGS``) makes them X instead.

``make atpg-sim-bad`` builds the last capture-detected input-pin fault of
the lane into a copy of its netlist, which must fail first at the pattern
and flop that the fault simulator gave, and inverts one expected bit of
pattern 456, which must fail there alone. Both did (runs/atpg-sim-r1.rst).
