eco-r1: hold repair of the routed top against sign-off's parasitics
=================================================================

The signed-off top of signoff-r3 held hold at the fast corner by only
+0.022 ns, on the write data of a master table SRAM
(``u_tables.g_table[3].u_table.m3_data[6]`` to ``B_DIN[6]``), and the
project's flat timing read +0.016 ns on the same path. The lane read
+0.063 ns. The ECO stage (``make lane-eco``, ``make top-eco``, in
``flow/eco.mk``) is meant to leave at least +0.03 ns at each level, judged by
sign-off's own extraction, without taking setup at the slow corner below
+0.15 ns.

The stage
---------

Each level's routed layout is first extracted by sign-off itself
(``--only parasitics``), and then timed in every mode at the slow and the
fast corner, one corner per session, with those parasitics. On signoff-r3
these sessions read sign-off's worst hold at both corners and its worst setup
at the slow corner within a picosecond (setup at the fast corner read 58 ps
lower, which no target depends on). A layout whose hold meets +0.03 ns
everywhere is copied through unchanged, as the lane was. Otherwise the repair
loads both corners with sign-off's parasitics and the flow SDC, which leaves
scan enable free, so shift paths are repaired too. Every clock net, the eight
trunk nets under their rule and the 5,146 cells on clock nets are set
dont_touch. The fillers are removed and ``repair_timing -hold`` runs inside an
incremental global route, aiming at +0.06 ns and keeping +0.15 ns of setup.
Unchanged cells are then locked while the new and resized cells are
legalized, and set back to their own status afterwards. The wires of every
net on a new or resized cell are destroyed and routed again. The trunk script
that the flow runs after detailed routing, fill and the supply connections
follow. The flow's own final report and stream then write the DEF, netlist,
parasitics and GDS of the ECO variant, as they do for the routed layout.

The run took 4 s for the lane's copy and 25 to 35 s for the top's repair,
route and stream, on 4 threads, plus sign-off's extraction of each routed
layout (28 to 50 s for the lane, 53 to 102 s for the top). Run again on the
same inputs, the stage does nothing, and a repair from the same inputs wrote
the same DEF each time.

::

  rgc_top eco: hold repair to 0.06 ns
  eco: 958 clock nets (8 under a non-default rule) and 5146 cells on them kept
  eco: 14 cells added, 1 resized, 0 removed, 0 moved by the repair
  eco: 30 nets routed again
  eco: the router wrote 3 of 8 nets under a non-default rule anew clknet_0_clk, clknet_1_0_0_clk, clknet_leaf_0_clk
  eco: 208 wire paths under a non-default rule before the ECO and 208 after
  rgc_lane eco: hold meets 0.03 ns in every mode, routed layout copied through

The first repair padded too much
--------------------------------

Fifteen endpoints of the top lay under +0.06 ns. The first repair went on
padding every end up to about +0.1 ns, ends that already met the margin
included, and took 307 buffers and 88 resized cells (682 nets routed again).
Sign-off read +0.105 ns of hold on that layout, with setup unchanged, and
passed it in every group that the final layout passed below. A margin of
+0.03 ns still took 150 buffers. With the layout tool's option that keeps
nothing in hand at ends that meet the margin (set in ``tools/eco.mk``), the
same repair took 14 buffers and one resized cell, which is the layout below.

Results
-------

Sign-off's figures before (signoff-r3) and after the ECO, worst over each
mode at each corner, in ns:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow, before / after
     - hold slow, before / after
     - setup fast, before / after
     - hold fast, before / after
   * - top, func
     - +0.278 / +0.278
     - +0.178 / +0.284
     - +2.792 / +2.792
     - +0.022 / +0.061
   * - top, bist
     - +0.278 / +0.278
     - +0.178 / +0.284
     - +2.792 / +2.792
     - +0.022 / +0.061
   * - top, shift
     - +0.920 / +0.920
     - +0.178 / +0.284
     - +4.706 / +4.706
     - +0.022 / +0.061
   * - lane, func and bist
     - +0.862, unchanged
     - +0.164, unchanged
     - +2.694, unchanged
     - +0.063, unchanged
   * - lane, shift
     - +17.813, unchanged
     - +0.164, unchanged
     - +19.032, unchanged
     - +0.063, unchanged

.. list-table::
   :header-rows: 1

   * - top figure
     - before
     - after
   * - cells added, cells resized
     - none
     - 14 (13 ``sg13g2_buf_1``, one ``sg13g2_dlygate4sd1_1``), one (a delay cell of the routed layout, ``dlygate4sd1`` to ``dlygate4sd2``)
   * - cell area
     - 474,892 um2
     - 475,001 um2
   * - wire length
     - 2,661.45 mm
     - 2,661.53 mm
   * - router violations
     - 0
     - 0 (2 after the first pass); one jumper for antennas
   * - clock latency, clock skew, port skew (sign-off)
     - 2.460, 0.180, 0.069 ns
     - unchanged
   * - flat timing, worst hold at the fast corner
     - +0.016 ns, master SRAM ``B_DIN[6]``
     - +0.048 ns, at the ``us_data[63]`` port register
   * - flat timing, worst setup at the slow corner
     - +0.207 ns
     - +0.207 ns

The old worst path now holds by +0.097 ns. The worst hold of the top is at
the ``ds_data[46]`` port register (+0.061 ns), which lay just above the
margin and was left alone.

The router wrote three trunk nets anew while it cleared the new wires, and
narrowed some of their paths to the default width at the pins. The trunk
script took all 21 of those paths back to the rule's width, and the project's
trunk check passes, with no trunk segment narrower than 0.400 um.

Checks on the ECO result
------------------------

Sign-off passed placement, routing, antenna, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, drc, lvs, size, structure,
crossings, equiv, grid, power, macros, gatesim and ir on the top's ECO result.
The project's flat timing, clock, trunk and TopMetal2 spacing checks passed.

::

  PASS  slack        69 of 69 items passed, 192 s
  PASS  routing      6 of 6 items passed, 161 s
  PASS  drc          3 of 3 items passed, 2204 s
  PASS  lvs          11 of 11 items passed, 373 s
  figures: ... setup_slack_ns=0.27807 hold_slack_ns=0.060657 ...

The run with the power and ir checks simulated a workload of 89.9 mW, against
300.8 mW in signoff-r3, for a reason that was not looked into, so its drop
and rail currents are not compared here. On the first, padded layout, at
300.95 mW, the project's power grid check (top alone) read 81.5% (VDD) and
70.6% (VSS) of the derated limit at the worst Metal1 cell pin, against 81.5%
and 70.3% before, and drops of 1.011% and 0.788% at 1.25 times peak.

On the padded layout, ``rtl`` failed on 38 registers of the memory BIST, and
``levels`` failed with it. Both come from a later change to
``rtl/rgc_mbist.sv``, which the signoff-r3 layout predates. The routed layout
of signoff-r3, before the ECO, fails ``rtl`` on the same 38 registers against
that RTL. ``rtl`` was not run on the final ECO layout.

The lane's repair branch ran with the target raised to +0.07 ns and the aim to
+0.1 ns: 90 buffers and 25 resized cells, after which sign-off read +0.100 ns
of hold and an unchanged +0.862 ns of setup, and passed the same eleven
timing and routing groups.

What was not checked
--------------------

No whole sign-off run and no ``make signoff`` covered the ECO. The bench,
coverage, mutants, rtl, levels, the scan shift simulation, the latency check,
the kit's extra DRC rules and the strict antenna deck were not run on the
final ECO layout, and the power grid check was not run on both levels
together. The DRC ran on a GDS streamed with the whole lane layout merged in,
and the LVS on one streamed with the lane's merge view; both hold the same
DEF. The lane's forced repair was not given to drc or lvs.

In the build (signoff-r4)
-------------------------

The flat check counts port budgets from the mean clock arrival over both
levels' registers, and there the top's input port registers read up to
0.06 ns less hold than at the top's own level: flat hold was +0.009 ns on a
top that read +0.066 ns (layout top-r14). The stage therefore repairs a level
whose worst hold is under 0.09 ns and aims at 0.12 ns, while it still only
has to leave 0.03 ns. In the clean build of ``make signoff`` (signoff-r4), with
sign-off's parasitics before the repair and the flow's extraction after it:

.. list-table::
   :header-rows: 1

   * - level
     - hold, fast, before / after (ns)
     - setup, slow, before / after (ns)
     - cells added / resized
     - nets routed again
   * - rgc_lane
     - +0.044 / +0.106
     - +0.833 / +0.823
     - 181 / 103
     - 568
   * - rgc_top
     - +0.062 / +0.110
     - +0.410 / +0.403
     - 53 / 32
     - 169

At the top the router wrote five of the eight trunk nets anew, and the trunk
script took them to the rule's width again (the trunk check passes). The
figures that sign-off and the own checks read on these layouts are in
runs/signoff-r4.rst.
