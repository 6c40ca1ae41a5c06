Project checks on the final layout
==================================

The block is signed off as five partitions. The sign-off command times each
level by itself, with every lane standing in the top as its timing view, and
it never shifts the scan chains. Four checks of our own cover what it leaves
out: timing and clock arrival across the whole hierarchy, the width of the
clock trunk on the routed top, and a shift through every scan chain. They
read the final netlists, layouts and parasitics of both levels. A check that
cannot read an input or finds no result fails.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - no negative setup or hold slack, in every mode, at the slow and the
       fast corner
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

``make checks`` runs the first four, and ``make atpg-sim`` the last. Each
target has a twin ending in ``-bad`` that runs the check on a bad input and
passes only if the check fails there for the expected reason. ``make
checks-bad`` runs the first four twins. Results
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
