Integration notes
=================

The chip integrator receives the regrowth canceller as one hardened block,
``rgc_top``, with its four lanes inside, and owns its placement in the
amplifier die. ``make handoff`` writes the views into
``build/handoff/rgc_top/`` and ``build/handoff/rgc_lane/``. Each folder holds
a ``MANIFEST``, which names the commit that the views were built from and the
make target that made each file, and a ``SHA256SUMS`` list. A checksum list
over both folders stands in ``build/handoff/SHA256SUMS``.

Release 2.2 lays both levels out again from release 2.1's sources, with a
transition limit of 1.0 ns in both levels' constraints, long data nets at
twice the spacing, a stronger clock tree at the top and an ECO stage that
times the lanes by their crosstalk views, so every view of both levels is
new, and the lane's folder gains its crosstalk views. The function, ports,
pins, outlines and supply taps are release 2.1's (the LEF abstracts compared
in runs/release-2.2.rst).

The views need nothing from the machine that built them. The integrator
reads them with the IHP SG13G2 kit's own standard-cell and SRAM views
(``sg13g2_stdcell`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``).

Views
-----

The table gives the files of the top's folder. The lane's folder holds the
same set under ``rgc_lane``, made by ``lane-eco``, ``lane-views`` and
``lane-handoff``, and four crosstalk timing views besides:
``rgc_lane_slow_xtalk_late.lib`` and ``rgc_lane_fast_xtalk_late.lib``,
written from the lane's parasitics with every coupling capacitance at twice
its value, and ``rgc_lane_slow_xtalk_early.lib`` and
``rgc_lane_fast_xtalk_early.lib``, written without the coupling
(``lane-xtalk-views``, ``scripts/lane_xtalk_views.tcl``). A chip-level
crosstalk analysis reads the late view for late arrivals and the early view
for early ones (``read_liberty -max`` and ``-min``). One view cannot serve
both, because the model writer takes each clock-to-output arc from late
arrivals only, and the late view alone would give the chip's hold the lane's
slowest outputs. The commit of every file is the one in its folder's
``MANIFEST``, since ``make handoff`` builds every view of a release from one
checkout.

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - make target
     - made by
   * - ``rgc_top.gds``
     - layout, with the lanes' and SRAMs' layouts merged
     - ``top-eco``
     - the layout flow's GDS merge, after the ECO stage
   * - ``rgc_top.lef``
     - abstract, with the TopMetal2 taps as supply pins
     - ``top-views``
     - ``flow/rgc_top/abstract.tcl``
   * - ``rgc_top.v``
     - final netlist without fill cells, with the four ``rgc_lane``
       instances
     - ``top-views``
     - ``flow/rgc_top/abstract.tcl``
   * - ``rgc_top_slow.lib``, ``rgc_top_typ.lib``, ``rgc_top_fast.lib``
     - timing view at each corner, each from a session with one corner loaded
     - ``top-views``
     - ``flow/rgc_top/views.tcl``
   * - ``rgc_top_slow.spef``, ``rgc_top_typ.spef``, ``rgc_top_fast.spef``
     - parasitics of the top at each corner, with the lanes as blocks
     - ``top-views``
     - ``flow/rgc_top/views.tcl``
   * - ``rgc_top_MODE_CORNER.sdc`` (nine files)
     - constraints of each mode (``func``, ``bist``, ``shift``) at each corner
     - ``top-handoff``
     - ``scripts/handoff_sdc.tcl`` from ``constraints/rgc_top_MODE.sdc``
   * - ``MANIFEST``
     - commit, state of the checkout, and target of every file
     - ``top-handoff``
     - ``scripts/handoff_manifest.sh``
   * - ``SHA256SUMS``
     - checksum of every file above
     - ``top-handoff``
     - ``sha256sum``

Each input pin of an abstract gives its gate area on the layer where the
block's own wiring reaches the gate (``ANTENNAGATEAREA ... LAYER``), and its
metal behind the pin on each layer. An antenna check that reads the gate area
on every layer counts the chip's wires below that layer against the pin too,
as the sign-off command's check does. The top's own layout reads the lane's
abstract that way (``flow/top.mk``), and its wires into the lane pins pass
both readings.

A flat analysis of the whole block reads the lane's netlist and SPEF under
each lane instance (``u_lane0`` to ``u_lane3``). The timing views leave out
exceptions written with ``-through`` or ``-to``, so they can read tighter
than the block is.

Constraints
-----------

The project's own constraints count every port delay from the mean clock
arrival at the port registers, which the sign-off command's SDC helper
measures on the layout. The hand-off SDCs hold the same constraints with that
arrival written as a number, so they stand alone. An input delay is its
budget plus the mean arrival and an output delay is its budget less it. The
arrival changes with the corner, so there is one file for each mode and
corner. For example, the upstream samples have a 2.9 ns budget, and the mean
``clk`` arrival at the slow corner is 2.461 ns, so ``rgc_top_func_slow.sdc``
holds ``set_input_delay -clock clk -max 5.361`` for ``us_data`` and
``us_valid``.

``scripts/handoff_sdc.tcl`` writes each file from the final netlist and
parasitics, keeps the project's comments and order (by clock and interface),
and reads the file back in a second session. The target fails unless that
session finds the same effective constraints. Each file names its generator,
commit and inputs in its first lines. The project's sign-off session counts
instead from the clock arrival at one register near the mean, derated early
or late, so the port slacks timed with these files differ from it by up to
0.19 ns at the slow corner: inputs read that much better here, and outputs
that much worse (run handoff-r1). Setup is signed off at the slow corner,
and hold at the slow and the fast corner.

Placement and keep-outs
-----------------------

The block is 3,160 x 2,230.2 um. Its signals use Metal1 to TopMetal1, and
TopMetal2 carries only its supply straps and taps, so the chip's own
TopMetal2 routing must keep out of the block. Near the block, the chip's
TopMetal2 lines must keep the kit's TM2.bR spacing to the block's lines: 5 um
where one of the two lines is wider than 5 um and they run side by side for
over 50 um. The cells in the rows along the block's west and east edges draw
their NWell up to 0.24 um and their pSD up to 0.07 um beyond the outline, so
a neighbour placed against the edge must allow for that. Sample pins are on
the west edge of the band, residual pins on the east edge, and the register,
reset, test and clock pins on the south edge near the south-west corner.

Fill is the integrator's, as described in the section 'Fill and density'.

Fill and density
----------------

Both levels are delivered unfilled. The GDS that is handed off is the one
that sign-off judged, and the timing views and parasitics come from the same
unfilled layout, so a block-level fill would either go unjudged by the full
sign-off or leave the views without its coupling. The kit's density rules are
also global over the die, and Activ cannot reach its 35% inside the block,
whose rows are full of filler cells, so the chip's fill has to make it up in
any case. Fill is therefore done once, at chip level, after the block is
placed.

The kit's density deck on the unfilled layouts of release 2.2 (run
release-2.2) gives these global densities, against the kit's minimum and
maximum:

.. list-table::
   :header-rows: 1

   * - layer
     - rule, min to max (%)
     - rgc_lane (%)
     - rgc_top (%)
   * - Activ
     - 35 to 55
     - 31.4
     - 29.8
   * - GatPoly
     - 15 min
     - 19.0
     - 17.8
   * - Metal1
     - 35 to 60
     - 26.1
     - 24.8
   * - Metal2
     - 35 to 60
     - 16.2
     - 15.2
   * - Metal3
     - 35 to 60
     - 18.9
     - 18.6
   * - Metal4
     - 35 to 60
     - 17.7
     - 16.9
   * - Metal5
     - 35 to 60
     - 18.2
     - 16.5
   * - TopMetal1
     - 25 to 70
     - 13.9
     - 23.5
   * - TopMetal2
     - 25 to 70
     - 
     - 52.3

Unfilled, Metal1 to Metal5 also miss the 25% window rule in some 800 um
windows (down to 7.1% on Metal2 at the top on the layout of signoff-r1). The
integrator's fill should:

- fill Metal1 to Metal5 and TopMetal1 inside the block as well as around it,
  keeping 0.6 um (Metal1) and 0.8 um (Metal2 to Metal5) from every drawn
  shape and 3 um on TopMetal1, and no fill over the SRAMs, on any layer that
  they draw on;
- leave TopMetal2 over the block unfilled. The supply straps take it to
  52.3% of the block, within TM2.c's 25% and TM2.d's 70%, so the chip's own
  TopMetal2 elsewhere need only keep the die's total within the same window,
  and an area of the die equal to the block's may carry up to 87% (release
  1.4's 30 um straps took 76.5%, and the chip had to make up for them);
- make up Activ's global density outside the block.

``scripts/metal_fill.py`` (``make fill``) is a tile fill with exactly these
keep-outs. On copies of the layouts of signoff-r1 it took every window rule
to a pass, left only Activ's global density short, and the filled lane passed
sign-off's DRC and LVS (run decks-r1). The integrator may use it as a
reference. Timing with fill was not analysed.

Supply
------

Each rail has five taps on TopMetal2, three on the north edge and two on the
south edge, at the points that the chip plan fixes:

.. list-table::
   :header-rows: 1

   * - rail
     - north edge, x (um)
     - south edge, x (um)
   * - ``VDD``
     - 506.67, 1,560, 2,613.33
     - 770, 2,350
   * - ``VSS``
     - 546.67, 1,600, 2,653.33
     - 810, 2,390

The chip's grid up to all ten taps is the integrator's. The block's own drop
from these taps to its furthest cell at 1.25 times peak power is 1.187% on
``VDD`` and 0.954% on ``VSS`` (run release-2.2, at a peak of 393 mW), against
2% for the two levels together, and the chip's grid up to the taps comes on
top. The most loaded TopMetal2 is the north ``VDD`` tap at x = 2,613.33 um,
at 84.8% of the derated current limit at 1.25 times peak.

Clock and timing
----------------

``clk`` (7.324 ns) enters at the south-west corner, and the integrator drives
it from the converter clock. The flat check of run release-2.2 measured
2.796 ns of insertion from the ``clk`` pin to the furthest register at the
slow corner, and 0.605 ns of skew over the register pins, against the
specification's limits of 5.1 ns and 0.7 ns. The port budgets (2.9 ns into
``us_``, 3.3 ns into ``ds_``, 3.7 ns out of ``res_``, 9 ns on the register
port) count from the mean register arrival, which the hand-off SDCs give as
numbers. ``reg_clk`` (20 ns) is asynchronous to ``clk``.

Crosstalk and noise
-------------------

The timing views, the hand-off SPEF and every timing figure of sign-off
ground each coupling capacitance at its full value, as if no neighbour
switched. ``make check-crosstalk`` times both levels and the flat top again
with the coupling at twice its value for late arrivals and without it for
early ones. That estimate holds where aggressor and victim switch with
similar slews; a fast aggressor beside a slow victim can exceed it. The
factors apply only between nets whose switching windows overlap. In run
release-2.2 every setup passes under it, at the lane, the top and flat, and
so does every hold but the down-stream input registers' (``ds_port_data``),
which miss by 0.032 ns at the top and by 0.219 ns flat at the slow corner
and stand in the pending list. Until that miss is closed, the chip must
give the ``ds_`` inputs 0.22 ns of minimum delay after the neighbour's
clock edge, in place of the budget's zero, for the block to meet hold under
that estimate.

Both levels' constraints hold every transition to 1.0 ns at the slow corner
(doc/flow.rst), and the block holds it with its own coupling at twice its
value too. The hand-off SDCs carry the limit, so a chip analysis that reads
them checks the chip's drivers into the block's inputs against it.

Under the crosstalk check the port budgets count from the reference
register's nominal clock arrival, at factor 1, because that register stands
for the neighbour's register, whose clock is balanced against the block's
nominal insertion delay. The coupling on the block's own tree is counted,
as skew between the port registers and that nominal arrival. What the
integrator must bound is the rest: the neighbour's clock, with the coupling
on the chip's tree to it and on the trunk into ``clk``, must stay within the
specification's skew of the block's nominal insertion delay, and the data
at each port must keep its budget (``ds_`` 3.3 ns, ``us_`` 2.9 ns, ``res_``
3.7 ns, the register port 9 ns, each with a minimum of zero) with the
coupling on the chip's port wires included.

Coupling between the block's port nets and the chip's wiring is the
integrator's to bound. The port nets' own coupling inside the block, from
the crosstalk check's extraction of the top in run release-2.1 (slow
corner's scale), is:

.. list-table::
   :header-rows: 1

   * - ports
     - coupling, mean and largest
     - grounded, mean
   * - ``ds_data``, ``ds_valid`` (97)
     - 62 fF, 196 fF
     - 66 fF
   * - ``us_data``, ``us_valid`` (97)
     - 9 fF, 55 fF
     - 23 fF
   * - ``res_data``, ``res_valid`` (113)
     - 1 fF, 37 fF
     - 3 fF
   * - register port inputs (42)
     - 176 fF, 226 fF
     - 51 fF
   * - ``reg_rdata``, ``reg_ack`` (33)
     - 173 fF, 226 fF
     - 86 fF
   * - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - 49, 62, 84 and 67 fF
     - 70, 54, 51 and 56 fF
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 99, 129, 168 (largest 276) and 187 (largest 316) fF
     - 58, 84, 75 and 131 fF

The register port's and the test ports' nets run the length of the west
margin and carry most of their capacitance as coupling, so a glitch on
them from the chip's wiring adds to the block's own, which the noise check
counts (``make check-noise``, with the margins of ``noise/``). ``test_mode``
and ``scan_en`` are static in mission mode, and ``test_mode`` selects the
reset synchronizers' bypass, so a glitch on it reaches reset pins.

Test
----

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high. There are
twelve chains: 2k and 2k+1 through lane k, 8 to 10 through the top's ``clk``
domain and 11 through its ``reg_clk`` domain. Memory BIST is started by
``CMD.BIST`` over the register port and reports per group in ``STATUS``.

Hand-off check
--------------

``make handoff-check`` reads the hand-off as the integrator would, in
sessions that start from an empty environment and read only the hand-off
folder and the kit:

- the checksums of both folders;
- in OpenSTA, for each level, mode and corner: the kit's Liberty and, for the
  top, the lane's view from the lane's folder, the netlist linked with no
  missing cell, the SPEF on every connected driver, the SDC with no warning
  and a clean ``check_setup``, the worst setup and hold path of every port
  budget (``us_``, ``ds_``, ``res_``, ``reg_`` at the top, and ``smp_``,
  ``us_``, ``res_``, ``tw_``, ``mbist_`` at the lane), and the level's own
  timing view against the netlist's ports;
- in OpenROAD: the abstract with the kit's technology LEF, a pin with a shape
  for every port of the netlist, and the supply taps on TopMetal2 (top) or
  the TopMetal1 straps (lane);
- in KLayout: the top cell, the outline against the abstract, the SRAMs (and
  the lanes in the top) placed as often as expected, and every cell that
  comes from the kit or from the lane equal to its source layout.

It fails on an unconstrained port, a negative slack, a missing file or any of
the findings above, and writes the path reports into
``build/handoff_check/reports``. ``make handoff-check-bad`` runs it on two
damaged copies, one without the lane's slow timing view and one whose
functional slow SDC has lost the upstream input delays, and passes only when
the check refuses each for that reason.
