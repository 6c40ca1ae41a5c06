Integration notes
=================

The chip integrator receives the regrowth canceller as one hardened block,
``rgc_top``, with its four lanes inside, and owns its placement in the
amplifier die. ``make handoff`` writes the views into
``build/handoff/rgc_top/`` and ``build/handoff/rgc_lane/``, each folder with
a checksum list.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``rgc_top.gds`` with the lanes' and SRAMs' layouts merged
   * - abstract
     - ``rgc_top.lef``, with the TopMetal2 taps as supply pins
   * - timing
     - ``rgc_top_slow.lib``, ``rgc_top_typ.lib``, ``rgc_top_fast.lib``, each
       written from a session with one corner loaded
   * - netlist and parasitics
     - ``rgc_top.v`` and the lanes' ``rgc_lane.v``, SPEF per corner for both
   * - constraints
     - ``rgc_top.sdc`` (shared) with ``rgc_top_func.sdc``,
       ``rgc_top_bist.sdc`` and ``rgc_top_shift.sdc``

The lane's own views stand beside them for a flat analysis, which needs each
lane's SPEF read under its instance (``u_lane0`` to ``u_lane3``).

The SDCs take their port delays from the sign-off command's SDC helper,
which sets each delay against the mean clock arrival at the port registers.
An integrator without that helper must replace those lines with the
arrival that the timing views give. The timing views leave out exceptions
written with ``-through`` or ``-to``, so they can read tighter than the
block is.

Placement and routing
---------------------

The block is 3,160 x 2,230.2 um. Its signals use Metal1 to TopMetal1, and
TopMetal2 carries only its supply straps and taps, so the chip's own
TopMetal2 routing must keep out of the block, and 5 um from any of its wide
lines (TM2.bR). Sample pins are on the west edge of the band, residual pins
on the east edge, and the register, reset, test and clock pins on the south
edge near the south-west corner.

Supply
------

Each rail has five taps on TopMetal2, three on the north edge and two on the
south edge, at the positions given in the floorplan document. The chip's
supply must reach all ten. The block's own drop from these taps to its
furthest cell at 1.25 times peak power is within 2%, and the chip's grid up
to the taps comes on top.

Clock and timing
----------------

``clk`` (7.324 ns) enters at the south-west corner. Insertion from the pin to
the block's registers is about 2.2 ns at the slow corner, and the port
budgets (2.9 ns into ``us_``, 3.3 ns into ``ds_``, 3.7 ns out of ``res_``, 9 ns
on the register port) count from the mean register arrival, which the timing
views account for. ``reg_clk`` (20 ns) is asynchronous to ``clk``.

Test
----

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high. There are
twelve chains: 2k and 2k+1 through lane k, 8 to 10 through the top's ``clk``
domain and 11 through its ``reg_clk`` domain. Memory BIST is started by
``CMD.BIST`` over the register port and reports per group in ``STATUS``.
