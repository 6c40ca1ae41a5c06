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
lower, which no target depends on). A
layout whose hold meets +0.03 ns everywhere is copied through unchanged, as
the lane was. Otherwise the repair loads both corners with sign-off's
parasitics and the flow SDC, which leaves scan enable free, so shift paths are
repaired too. Every clock net, the eight trunk nets under their rule and the
5,146 cells on clock nets are set dont_touch. The fillers are removed and
``repair_timing -hold`` runs inside an incremental global route, aiming at
+0.06 ns and keeping +0.15 ns of setup. Unchanged cells are then locked while
the new and resized cells are legalized, and set back to their own status
afterwards. The wires of every net on a new or resized cell are destroyed and
routed again. Fill, supply connections and the trunk script that the flow
runs after detailed routing follow. The flow's own final report and stream then
write the DEF, netlist, parasitics and GDS of the ECO variant, as they do for
the routed layout.

The run took 4 s for the lane's copy and 26 s for the top's repair, route and
stream, on 4 threads, plus sign-off's extraction of each routed layout (38 to
50 s for the lane, 61 to 102 s for the top). Run again on the same inputs, the
stage does nothing. A second repair from the same inputs wrote the same DEF.

::

  rgc_top eco: hold repair to 0.06 ns
  eco: 958 clock nets (8 under a non-default rule) and 5146 cells on them kept
  eco: 307 cells added, 88 resized, 0 removed, 0 moved by the repair
  eco: 682 nets routed again
  eco: the router wrote 2 of 8 nets under a non-default rule anew clknet_1_0_0_clk, clknet_leaf_0_clk
  eco: 208 wire paths under a non-default rule before the ECO and 207 after
  rgc_lane eco: hold meets 0.03 ns in every mode, routed layout copied through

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
     - +0.178 / +0.292
     - +2.792 / +2.794
     - +0.022 / +0.105
   * - top, bist
     - +0.278 / +0.278
     - +0.178 / +0.292
     - +2.792 / +2.794
     - +0.022 / +0.105
   * - top, shift
     - +0.920 / +0.913
     - +0.178 / +0.292
     - +4.706 / +4.704
     - +0.022 / +0.105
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
     - 307 (306 ``sg13g2_buf_1``, one ``sg13g2_dlygate4sd2_1``), 88
   * - cell area
     - 474,892 um2
     - 477,093 um2 (+0.46%)
   * - wire length
     - 2,661.4 mm
     - 2,663.8 mm
   * - router violations at the end of detailed routing
     - 0
     - 0 (95 after the first pass)
   * - clock latency, clock skew, port skew (sign-off)
     - 2.460, 0.180, 0.069 ns
     - 2.459, 0.183, 0.067 ns
   * - flat timing, worst hold at the fast corner
     - +0.016 ns, master SRAM ``B_DIN[6]``
     - +0.058 ns, inside lane 1 (its own SRAM ``B_DIN[7]``)
   * - flat timing, worst setup at the slow corner
     - +0.207 ns
     - +0.207 ns
   * - worst rail current, VDD and VSS, share of the derated limit
     - 81.5%, 70.3%
     - 81.5%, 70.6%
   * - drop at 1.25 times peak, VDD and VSS
     - 1.011%, 0.787%
     - 1.011%, 0.788%
   * - power
     - 300.81 mW
     - 300.95 mW

Most of the 88 resized cells are delay cells of the routed layout taken to
a slower size (33 from ``dlygate4sd1`` to ``dlygate4sd2``, 18 from
``dlygate4sd2`` to ``dlygate4sd3``) or buffers taken down to
``sg13g2_buf_1``. The old worst path now holds by +0.134 ns. The worst hold of the top is on
the context pipeline (``u_tables.u_context.g_stage[7].data[59]`` to
``g_stage[8].data[59]``, +0.105 ns).

The repair does not stop at its aim. Fifteen endpoints lay under +0.06 ns,
but it went on padding ends up to about +0.1 ns, which cost 307 buffers. A
margin of +0.03 ns still took 150 buffers and ended at +0.096 ns. Setup was
not touched by either, so the stage keeps the aim of +0.06 ns.

The router wrote two trunk nets anew while it cleared the new wires, and
narrowed some of their paths to the default width at the pins. The trunk
script took them back to the rule's width, all but one path of
``clknet_leaf_0_clk``, which it leaves tapered where the wider wire would
break a rule. The project's trunk check passes, with no trunk segment
narrower than 0.400 um. Antenna repair inside the detailed route put 13
jumpers and one diode on the rerouted nets.

Checks on the ECO result
------------------------

Sign-off passed placement, routing, antenna, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, drc and lvs on the top's
ECO result, and size, structure, crossings, equiv, grid, power, macros,
gatesim and ir as well. The project's flat timing, clock, trunk, power grid
(top level alone) and TopMetal2 spacing checks passed.

::

  PASS  slack        69 of 69 items passed, 160 s
  PASS  routing      6 of 6 items passed, 132 s
  PASS  drc          3 of 3 items passed, 628 s
  PASS  lvs          11 of 11 items passed, 761 s
  figures: ... setup_slack_ns=0.27803 hold_slack_ns=0.1047 ...

Two checks failed: ``rtl``, on 38 registers of the memory BIST, and
``levels``. Both come from a later change to ``rtl/rgc_mbist.sv``, which the
signoff-r3 layout predates. The routed layout of signoff-r3, before the ECO,
fails ``rtl`` on the same 38 registers against that RTL.

What was not checked
--------------------

The lane's repair branch ran only once, with the target raised to +0.07 ns
and the aim to +0.1 ns (608 buffers, +0.112 ns on the flow's own extraction).
That layout was not given to sign-off. No whole sign-off run and no
``make signoff`` covered the ECO. The bench, coverage, mutants, the scan shift
simulation, the latency check, the kit's extra DRC rules and the strict
antenna deck were not run on the ECO result, and the power grid check was not
run on both levels together.
