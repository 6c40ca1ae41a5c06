top-r8: clock trunk at its rule's width down to the pins
========================================================

The trunk check on the routed top of top-r7 found 7 of the 8 trunk nets
narrowed to the minimum width where they meet a pin, 30 segments and 17.4 um
in all, the longest 1.47 um of Metal4 into a lane clock pin:

::

  FAIL clknet_leaf_1_clk: 9 segments, 5.460 um in all, under twice the minimum width, such as Metal4 0.200 um wide and 1.470 um long at (1682.780, 1354.400), tapered at a pin
  FAIL clknet_leaf_0_clk: 11 segments, 7.790 um in all, under twice the minimum width, such as Metal4 0.200 um wide and 1.470 um long at (1478.300, 865.100), tapered at a pin
  trunk check: 7 faults on 8 nets

The router writes a wire under a non-default rule at the default width
within about a micron of every pin it enters (DRT-9922, 19 um on this
layout). The tapers lay at four kinds of pin: the clk port, the inputs and
outputs of the trunk's inverters, the lane input diodes that the hook before
global routing had also put on the two lane clock nets, and the lane clock
pins themselves.

Attempts
--------

Each attempt was a detailed route of top-r7's global route in a scratch
folder, followed by the trunk check, until the last two, which were whole
layouts.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - no diodes on the trunk nets
     - 12 um left; the diodes' own tapers gone
   * - clk port 0.4 x 2 um
     - its tapers from 0.98 to 0.48 um
   * - lane clock pin 0.4 or 0.8 um wide and 2 um deep, with or without a gap in the lane's obstruction around it
     - 15 to 18 um left; the router still tapers next to every pin
   * - tapered paths rewritten under the rule after routing, then a repair route, three rounds
     - 9.6 um left, all at the clock pins of lanes 0 and 2
   * - the same with a lane clock pin of 0.88 um and a free slot either side
     - 1.6 um left; lane 2's pin and two inverter pins
   * - widening only where the router's check finds no fault, and the signal nets that meet the wider trunk routed again
     - no taper left: trunk check PASS

Lanes 0 and 2 are placed unflipped at x = 40 um, which is 0.16 um off the
top's 0.48 um Metal2 track grid, while the mirrored lanes 1 and 3 land on it.
A trunk wire of 0.4 um on the track next to the old 0.2 um pin reached past
the pin into the lane's obstruction, so the router kept its taper there.

Fix
---

* The lane's clock pin is 1.12 um wide, with a free slot on either side, so
  that a 0.4 um wire on any nearby track of either lane orientation lands
  inside it. The other lane pins move two slots west of it.
* The top's clk port is 0.4 um wide.
* The lane input diodes leave out the clock pins. The last trunk inverter
  stands within about 100 um of each lane clock pin, and sign-off's antenna
  check passed without them.
* A hook after detailed routing (``flow/rgc_top/trunk_taper.tcl``) rewrites
  each tapered trunk path under the rule and asks the router's own check. In
  a first round the router then routes again the signal nets that the wider
  trunk meets, with the trunk routed first; later rounds only widen, and keep
  a taper where the check finds a fault next to it.

::

  Clock trunk: 76 tapered paths on 8 nets given the rule, 1 violations
  Clock trunk: 1 other nets routed again: u_reg_port.request_wdata[23]
  Clock trunk: round 1, 30 tapered paths given the rule, 0 left, 0 violations
  trunk check: PASS, 8 nets

The lane's new pin order placed it afresh, and sign-off's setup slack of the
lane fell from +0.595 to +0.129 ns on the BIST compare path, whose read data
fans in from all four SRAMs through a NAND4 at 1.58 ns. The lane's timing view
turns that path into a minimum period of 7.35 ns on its clock pin, which the
top then failed (``min_period/func/slow_1p08V_125C: -0.026 ns, u_lane0/clk``).
The lane's repair now keeps 0.5 ns of setup in hand, as the top's keeps 0.1 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r7
     - taper fix, lane without margin
     - top-r8
   * - trunk wire under twice the minimum width
     - 17.4 um on 7 nets
     - 0
     - 0
   * - lane setup slack, sign-off, slow
     - +0.595 ns
     - +0.129 ns
     - +0.862 ns
   * - lane clock pin minimum period (slow view)
     - 6.81 ns
     - 7.35 ns
     - 6.58 ns
   * - top setup slack, sign-off, slow
     - +0.033 ns
     - +0.051 ns; min_period fails by 0.026 ns
     - +0.278 ns
   * - top hold slack, sign-off, fast
     - +0.027 ns
     - +0.033 ns
     - +0.022 ns

The figures of the last two columns come from ``signoff run --only
slack,antenna`` on scratch layouts; the antenna check failed once on the layout
without the lane margin (``net5538 on Metal3 at u_lane2/tw_addr[25]``, ratio
207.9 against 200, a lane input that keeps its diode) and passed on the
next. The full run on the rebuilt design is signoff-r1.
