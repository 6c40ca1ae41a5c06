top-r4: clock tree against the lanes' insertion delay
=====================================================

The trial tree was built on a provisional lane view with no clock tree arcs,
so the tree builder clocked the lane pins like the top's registers and the
lanes' own trees came on top of that. It also ran without a skew bound:

::

  [INFO CTS-0901]  Latency 870.2 - 1981.1 ps, skew 1110.9 ps (trial)
  [INFO RSZ-0032] Inserted 1763 hold buffers. (trial)

The lane's slow view gives max_clock_tree_path arcs of 1.20 to 1.76 ns on its
clk pin, which the tree builder reads as the lanes' insertion delay. With
those views and a skew bound of 0.3 ns the lane pins are reached about 1.3 ns
before the top's registers, and the trunk script gives every net from the
clk port to the four lane pins the clock_trunk rule, twice the minimum width
and spacing on Metal2 to TopMetal2:

::

  [INFO CTS-0901]  Latency 889.9 - 2167.9 ps, skew 1278.0 ps, largest slew at a register 95.6 ps
  Clock trunk: 8 nets under clock_trunk, clknet_leaf_1_clk, clknet_4_0__f_clk, clknet_3_0_0_clk, clknet_2_0_0_clk,
    clknet_1_0_0_clk, clknet_0_clk, clk, clknet_leaf_0_clk
      final |      18 |     124 |            0 |    +0.0% |   0.100 |   0.000 | ...u_sram.u_macro/B_DIN[31]

The tree's own skew figure counts the lane pins at their early arrival. Timed
flat, with the lanes' routed netlist and their extracted parasitics under each
instance, the arrivals at the top's 4,107 and the lanes' 7,980 register clock
pins were (routed layout of top-r7, func mode, derates included):

.. list-table::
   :header-rows: 1

   * - corner
     - top registers
     - lane registers
     - insertion
     - skew
   * - slow
     - 1.716 to 2.269 ns
     - 1.764 to 2.226 ns
     - 2.269 ns
     - 0.553 ns
   * - typical
     - 1.098 to 1.450 ns
     - 1.115 to 1.405 ns
     - 1.450 ns
     - 0.352 ns
   * - fast
     - 0.744 to 0.977 ns
     - 0.748 to 0.937 ns
     - 0.977 ns
     - 0.232 ns

Both are inside the plan's 5.1 ns and 0.7 ns. The flat timing was a scratch
script of this run, not the project's flat clock check, and it read the top's
parasitics from the flow's single extraction at every corner. Its routed trunk
check found 3,653 um of trunk wire at twice the minimum width or more and 88 um
of pin access and jogs at the minimum. reg_clk's tree of 82 registers sits at
the band's west end, between x = 49 and 400 um (1,013 to 1,019 ps, 6 ps of
skew).
