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
       ``scripts/coupling_extract.tcl``, ``scripts/coupling_spef.py``
     - no negative setup or hold slack with coupling grounded at twice its
       value for late arrivals and left out for early ones, for each level
       and flat, in every mode, at both corners
   * - ``check-noise``
     - ``scripts/noise_check.py``, ``scripts/net_slews.tcl``,
       ``noise/margins.csv``, ``noise/holding.csv``
     - no net whose bound on coupled noise exceeds the noise margin of a
       cell that receives it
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
checks-bad`` runs the first six twins. Results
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
3), and the timer takes no negative factor. It is also pessimistic, since it
lets every neighbour switch at the worst moment, with no regard to when
each neighbour can switch. The slow sessions also report setup at factor 3
as a sensitivity, which is recorded and not judged.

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

``make check-crosstalk-unity`` reads copies at factor 1 for late and early
arrivals and compares the flat figures with the flat check's, which must
agree within 5 ps. That shows the named sets are the ones timed.
``make check-crosstalk-bad`` times the lane with ten times its coupling,
which must fail setup, and feeds the extraction with its coupling taken out
to ``coupling_spef.py``, which must refuse it.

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

Noise margins and holding resistances
-------------------------------------

The kit's Liberty has no noise tables, so ``make noise-cells`` measures
both quantities with ngspice on the kit's MOS models and cell netlists, for
every cell type in ``noise/cells.txt`` (all that the two layouts use) and
for the lane SRAM. ``scripts/noise_cells.py`` writes one deck for each cell
and test into ``noise/decks``, runs them four at a time, and writes
``noise/margins.csv`` and ``noise/holding.csv``. Each deck sweeps the five
process sections of the MOS library (typical, slow, fast and the two
skewed ones), 1.08, 1.20 and 1.32 V and -40, 25 and 125 C, and each table
row keeps the worst point, with margins as fractions of that point's
supply. A run took 1,441 s on four jobs.

A receiver's margin belongs to an input pin and a quiet level. The pin is
held at its quiet level shifted by v towards the other rail, with the other
inputs at every assignment that lets the output follow the pin, and the
margin is the largest v for which every output stays within 10% of the
supply of its quiet value. Combinational cells take a DC sweep in steps of
0.001 of the supply. Flip-flops and the clock gate take transient tests at
their ports, with v bisected to 1/256 of the supply: a data or scan pin is
held at the shifted level for 4 ns and then captured, and the captured Q
must be right; the reset pin is shifted for 4 ns and the stored value must
hold; the clock pin is shifted up from low or down from high for 4 ns and
returned, with the data opposite to the stored value, and Q must not move;
the clock gate's output must pass no pulse where its enable is low. For the
combinational cells a level held indefinitely is the worst glitch of any
width; for the flip-flops and the clock gate 4 ns was taken as long enough
and not shown to be the worst width.

A driver's holding resistance belongs to an output pin and the level that
it holds. With the inputs at each assignment that gives that level, the
output is forced to half the supply and the current read; the resistance
is half the supply over that current, the weakest assignment taken.

The SRAM is not simulated whole. Each input pin is traced through the
macro's netlist to the leaf cell that it drives, which is characterized as
the pin's first stage, and each data output is the output of its last
stage. Those leaf cells have no Liberty, so their functions are written in
the generator.

.. list-table:: Smallest margins and largest holding resistances (make noise-cells)
   :header-rows: 1

   * - cells
     - smallest margin
     - where
   * - ``sg13g2_nor4_1``, ``sg13g2_nor4_2``, input D held low
     - 0.364 of the supply
     - fast-n slow-p section, 1.32 V, 125 C
   * - all 872 rows (256 of the cells, 616 of the SRAM's pins bit by bit)
     - median 0.449
     -
   * - ``sg13g2_nor4_1`` holding high
     - 19.9 kOhm
     -
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``, ``sg13g2_buf_16``
     - 3.95/4.82, 0.99/1.21 and 0.25/0.30 kOhm (low/high)
     -

``make noise-cells-bad`` gives the generator a cell that the kit lacks,
which must stop it before it writes a deck.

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
