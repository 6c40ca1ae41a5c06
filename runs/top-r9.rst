top-r9: port registers fenced into their columns, not kept
==========================================================

The floorplan plans a column of about 200 um at each end of the band for the
port registers, but in the signed-off layout of signoff-r1 the placer had
spread the 194 ``ds_`` and ``us_`` port registers from x = 189 to 1,021 um,
across the west SRAM pair's strip and into the hub, and put the 113 ``res_``
port registers between x = 2,402 and 2,536 um, west of the east pair. Both
columns (x = 40 to 226.08 um and 2,933.92 to 3,120 um, over the band's
height) held none of them.

The floorplan script now gives each column an inclusive region, found from
the band and the master SRAM pairs, and adds to it the registers whose names
match ``ds_port_*`` and ``us_port_*`` (west) or ``res_data*`` and
``res_valid*`` (east). Other cells may share the columns.

::

  Floorplan: west_ports holds 194 port registers between x 40.00 and 226.08 um
  Floorplan: east_ports holds 113 port registers between x 2933.92 and 3120.00 um

The placed registers lie at x = 40.3 to 207.8 um and 2,934.2 to 2,961.6 um.
The figures below are from the full sign-off of the fenced layout
(``make signoff``, signoff-r2), worst over each group of paths at the slow
corner for setup and the fast corner for hold, func mode.

.. list-table::
   :header-rows: 1

   * - paths
     - signoff-r1, setup / hold (ns)
     - fenced, setup / hold (ns)
   * - ``us_`` pins to port registers (2.9 ns budget)
     - +2.861 / +0.044
     - +2.686 / +0.118
   * - ``ds_`` pins to port registers (3.3 ns budget)
     - +2.338 / +0.042
     - +2.159 / +0.123
   * - ``res_`` port registers to pins (3.7 ns budget)
     - +1.579 / +0.205
     - +2.237 / +0.175
   * - ``ds_`` and ``us_`` port registers onward
     - +0.617 / +0.119
     - +0.371 / +0.142
   * - into the ``res_`` port registers
     - +2.045 / +0.191
     - +2.225 / +0.201
   * - whole design
     - +0.278 / +0.022
     - +0.258 / +0.066
   * - port skew, clock skew
     - 0.069 ns, 0.180 ns
     - 0.099 ns, 0.169 ns
   * - cell area, wire
     - 474,892 um2, 2,661 mm
     - 477,652 um2, 2,768 mm

The input paths lose about 0.18 ns of setup, because the columns' registers
are clocked a little earlier than the mean arrival that the budgets count
from, and keep over 2.1 ns; for the same reason hold at the input port
registers gains about 80 ps. The run from the west column to the squarers in
the hub now lies between registers and takes 0.25 ns more, with 0.37 ns
left. The design's worst hold stays on a master SRAM's write data
(``u_tables.g_table[3].u_table.m3_data[6]`` to ``B_DIN[6]`` before,
``g_table[1]`` bit 14 after).

Both levels passed sign-off on this layout, but two of the project's own
checks failed:

::

  flat timing shift slow setup WNS  -0.034 ns  TNS    -0.099 ns      3 failing  worst at u_lane2/valid[11]$_DFF_PN0_/RESET_B  FAIL
  FAIL rgc_top VSS: Metal1 cell pins at 112.3% of its derated limit, 0.172 mA in 0.255 um of cell pin from (1556.69, 1239.35) to (1556.91, 1239.84)

The first is the reset through the synchronizer bypass in shift mode, bounded
at 7.3 ns from the mean clock arrival to every reset pin, the lanes' included.
Timed flat, the top's part of it, from the bypass multiplexer to the lane's
``rst_n`` pin, runs 2.65 ns through a chain of ``sg13g2_buf_1`` and
``buf_2`` at slews up to 0.33 ns. The flow times that path against the lane's
view, which credits the lane's own clock latency (about 1.4 ns) against the
pin, so its repair sees no need to size it up; in signoff-r1 the same path
passed flat by +0.233 ns. The second is the rail of a context register,
``u_tables.u_context.g_stage[1].data[59]``, in the hub, where signoff-r1's
worst share was 70.3% (VSS) and 81.5% (VDD).

Neither fault comes from the columns as such, but the fence does not keep the
own checks, so it was taken out again and the layout of signoff-r1 rebuilt
(signoff-r3). Both margins are thin on any layout: the flow should bound the
reset into the lane pins by the lane's clock latency less, and the worst
Metal1 rail share moved from 81.5% to 112.3% with placement alone.
