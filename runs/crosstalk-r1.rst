crosstalk-r1: coupling in the timing and noise of both levels
==============================================================

Until release 2.0 every timing figure of the project grounded each coupling
capacitance at its full value, as if no neighbour ever switched. This run
adds ``make check-crosstalk`` and ``make check-noise`` (doc/checks.rst),
judges release 2.0's layouts with them, and records the fixes that followed
and what they left. The release figures of the fixed layouts are in
runs/release-2.1.rst; the figures here come from the working builds named
in each table, all at eight threads unless the table says otherwise.

Extraction and the timer
------------------------

OpenRCX with the kit's rules and ``-coupling_threshold 0`` keeps every
coupling capacitance. Each capacitor is listed under both of its nets, so
the coupling below is what the nets see, twice the capacitance drawn.

.. list-table::
   :header-rows: 1

   * - layout
     - nets
     - coupling capacitors
     - grounded
     - coupling seen by the nets
     - share of wire capacitance
   * - lane, release 2.0
     - 17,991
     - 475,547
     - 72.8 pF
     - 69.4 pF
     - 48.8%
   * - top, release 2.0
     - 28,312
     - 1,080,919
     - 192.6 pF
     - 304.6 pF
     - 61.3%
   * - lane, fixed (build 4)
     - 18,289
     - 483,305
     - 73.0 pF
     - 70.9 pF
     - 49.3%
   * - top, fixed (build 4)
     - 29,114
     - 1,248,514
     - 200.1 pF
     - 311.3 pF
     - 60.9%

The flow's own extraction (coupling threshold 0.1 fF) gives the lane the
same wire capacitance, 159.3 pF at the slow scale, with 222,027 capacitors.

Two things of the installed OpenSTA decided how the check reads the
parasitics. ``read_spef -coupling_reduction_factor`` takes its value as all
or nothing: on a lane net, 0.5, 1, 2 and 5 gave the same wire capacitance
(4.394 fF) and 0 gave 2.496 fF, the grounded part alone. So the check
writes copies of the extraction with each coupling value already scaled.
And an unnamed ``read_spef -max`` replaces the one before it, so that a flat
read of the top and four lanes kept only the last lane (88,286 drivers
unannotated, against 7,241 unloaded ones with a plain read). Named sets
joined in one scene by ``define_scene -spef_max -spef_min`` keep all five.

With both factors at 1 (``make check-crosstalk-unity``, build 4) the flat
figures equal the flat check's in all twelve mode, corner and check
combinations within 1.0 ps (shift setup at the slow corner +1.083 against
+1.084 ns; every other figure to the picosecond).

Release 2.0's layouts
---------------------

Worst slack in ns under the check (late coupling at 2, early at 0), and
setup at factor 3 as a sensitivity:

.. list-table::
   :header-rows: 1

   * - level
     - func setup slow
     - func hold slow
     - func hold fast
     - shift setup slow
     - setup at factor 3
   * - lane
     - +0.218
     - -0.063
     - -0.058
     - +16.946
     - -1.092
   * - top
     - -1.663
     - -1.404
     - -0.480
     - -0.339
     - -4.577
   * - flat
     - -1.663
     - -1.439
     - -0.499
     - -0.075
     - -4.577

``bist`` reads as ``func`` in every case. Setup at the fast corner passed
everywhere (+2.3 ns and more).

The lane's hold misses were at its SRAM address pins. The top's setup miss
ran from ``u_tables.u_mbist.expect_compare[3]`` to ``b_mismatch[3]``, whose
flop output drove 0.25 pF at factor 2 with a 1.28 ns edge, and the nets
behind it (an ``a22oi_1`` and a ``nand4_1``) took 1.39 and 1.80 ns edges.
The hold misses were at the down-stream input registers
(``ds_port_data``), whose port budget counts from a register's clock pin:
that pin's early arrival and the input register's late one share the tree
down to ``clkbuf_4_0__f_clk``, 1.05 ns of difference, and the timer removes
no reconvergence pessimism for a reference pin.

The clock carried most of it. With the clock nets' coupling left at factor
1 and everything else at 2 and 0, the lane passed (setup +0.361, hold
+0.125 ns), and the top's hold went from -1.404 to -0.114 ns while its
setup stayed at -1.550 ns. The top's trunk climbs the west margin from the
``clk`` pin to its first inverter 866 um north, on Metal4 beside the
register port's nets on the next track. The port's net coupled 85 fF (41.6
fF to ``reg_wdata[4]`` and 40.7 fF to ``reg_wdata[22]``) against 44 fF to
ground, and its first level 33 fF, mostly to ``ds_data`` nets. The
register port switches on ``reg_clk``, asynchronous to ``clk``, so those
aggressors can meet any clock edge.

Fixes
-----

Each step below was built from the committed flow, and the layouts of both
levels move with every change before routing, so the figures of one step
also carry a new placement and tree.

.. list-table:: Top, worst slack in ns under the check after the ECO stage
   :header-rows: 1

   * - build
     - change
     - setup slow
     - hold slow
     - hold fast
     - cells added by the ECO
   * - release 2.0
     - none
     - -1.663
     - -1.404
     - -0.480
     - none
   * - 1
     - every clock net at twice the minimum spacing; one ECO repair of setup
       and hold against the check's parasitics
     - -0.596
     - -0.568
     - -0.141
     - 1,726
   * - 2
     - build 1 with three repairs in rounds and the repair's area price cut
       (``-area_per_period 20``)
     - -1.554
     - -0.594
     - -0.163
     - 2,999
   * - E2 (six threads)
     - build 1 with the trunk at four times the minimum spacing
     - -0.244
     - -0.334
     - -0.135
     - 1,320
   * - E4 (six threads)
     - E2 with repair margins of 0.35 ns for setup and 0.4 ns for hold
     - -0.306
     - -0.187
     - -0.039
     - 6,963
   * - E5 (six threads)
     - E2 with two repairs in rounds
     - -0.237
     - +0.045
     - +0.047
     - 1,326
   * - E6
     - build 4 with the flow's wire estimates at 1.8 times nominal for the
       slow corner and 0.35 times for the fast one
     - -1.115
     - -0.035
     - +0.039
     - 866
   * - 4
     - trunk at four times the spacing, three repairs in rounds aiming at
       setup 0.2 ns and hold 0.05 ns
     - -0.372
     - -0.089
     - +0.014
     - 1,747
   * - 5 (kept)
     - build 4 with the spacing rule on the tree's upper levels only
     - -0.414
     - -0.105
     - +0.008
     - 1,555

Build 1 closed the lane at its own level (setup +0.213, hold +0.053 ns at
the slow corner, +0.033 ns at the fast one after 162 added and 156 resized
cells), and builds 2 to 4 kept that lane; build 5's lane, with its leaf
nets at the default spacing, reads +0.235 and +0.051 ns after 120 added
and 262 resized cells. In build 2 each round's routing moved the wires
beside the paths that the round before had mended, and setup fell from
-1.207 over -1.380 to -1.554 ns; without the lower area price (E5, build 4)
the rounds took hold to within 0.1 ns of zero and held setup. The repair
ends each round content by its own timing, since it estimates its new
wires with their coupling grounded: in E2 its first round ended at setup
-0.018 ns and hold +0.052 ns, which read -0.244 and -0.334 ns once routed
and extracted. Larger margins (E4) bought little for five times the cells.
E6 left the top's ECO stage failing on its own nominal floor (setup +0.100
ns under the flow's extraction against 0.15 ns). A hold margin of 0.25 ns
(E7, stopped after one round) added 2,709 cells to the lane and 6,366 to
the top and read -0.564 and -0.466 ns.

Build 4 under the check, for comparison with the release's build 5 below:

.. list-table::
   :header-rows: 1

   * - level
     - func setup slow
     - func hold slow
     - func setup fast
     - func hold fast
     - shift setup slow
     - setup at factor 3
   * - lane
     - +0.213
     - +0.053
     - +2.358
     - +0.018
     - +16.736
     - -0.745
   * - top
     - -0.372
     - -0.089
     - +2.381
     - +0.014
     - +0.011
     - -2.165
   * - flat
     - -0.372
     - -0.281
     - +2.413
     - -0.062
     - +0.084
     - -2.165

Worst paths of build 4, with what the coupling adds (the same path timed
with both factors at 1 against the check's factors):

* top setup, ``u_reg_file.mu[0]`` to
  ``u_tables.u_delta.lower_delta_i[1][10]``: slack +0.590 ns at factor 1
  and -0.372 ns under the check. The arrival, over the launch clock and the
  6.45 ns data path through the LMS delta product, moves from 8.985 to
  10.260 ns (+14%); the capture clock's earlier arrival is mostly given back
  by the reconvergence credit (0.928 ns).
* top hold, ``ds_data[8]`` to ``ds_port_data[8]``: slack +1.236 ns at
  factor 1 (the ECO's hold buffers) and -0.089 ns under the check. The data
  arrives 0.839 ns earlier and the capture clock 0.486 ns later.
* flat hold at the same register, -0.281 ns: flat, the port budget counts
  from the mean arrival over the lanes' registers too, whose tree adds to
  the part that the reference pin and the register do not share.

The first release build of build 4's flow (commit 7563adf, from a clean
checkout) failed the lane's sign-off on clock slew: 176.9 ps at the typical
corner against 150 ps, at ``valid[8]``'s clock pin, 1 of 1,999 pins. Its
leaf net ``clknet_leaf_16_clk`` (three registers) ran 1,254 um under the
spacing rule against 827 um in release 2.0's lane. The rule now covers only
the tree's upper levels, the clock nets that drive no register or SRAM
clock pin (105 of the lane's 379 clock nets), and the leaf nets route at
the default spacing as before (build 5).

Build 5, the release's layout (runs/release-2.1.rst repeats it from a clean
checkout):

.. list-table::
   :header-rows: 1

   * - level
     - func setup slow
     - func hold slow
     - func setup fast
     - func hold fast
     - shift setup slow
     - setup at factor 3
   * - lane
     - +0.235
     - +0.051
     - +2.387
     - +0.015
     - +16.803
     - -0.670
   * - top
     - -0.414
     - -0.105
     - +2.513
     - +0.008
     - +0.079
     - -2.347
   * - flat
     - -1.071
     - -0.311
     - +2.418
     - -0.105
     - +0.160
     - -3.411

Build 5's top misses setup at the enable of master table 3's clock gate
(``u_gate_m0``), whose path crosses two long nets driven by a ``nor2b_2``
and an ``a21oi_2`` at 1.45 and 1.68 ns under the check, and at the
squarers into the alignment's bin registers. Its flat setup miss is new:
``u_tables.g_table[0].u_table.tw_data[30]`` to lane 1's ``write_data_q[30]``, a table broadcast that the top's repair
drives through four weak buffers (``sg13g2_buf_1`` and ``_2``, 1.14 to 1.81
ns a stage under the check) into the lane's input delay cell (0.85 ns). At
the top's own level the lane's timing view stands for the lane, with its
nominal input timing and clock latency, so the ECO stage never saw the
path; flat, the lane's own clock arrives early and its input net is coupled
too.

What the fixes did not reach stands in signoff/pending: the top's setup and
hold and the flat setup and hold. The nominal targets of release 2.0 are
met (runs/release-2.1.rst).

Noise
-----

``make noise-cells`` characterised every cell type of both layouts and the
lane SRAM's first and last stages on the kit's models (193 decks, five
process sections, three supplies and three temperatures, 965 ngspice runs
in 1,441 s on four jobs). The smallest margin is 0.364 of the supply (``sg13g2_nor4_1`` and
``_2`` input D held low, at the fast-n slow-p section, 1.32 V, 125 C), and
the median 0.449. The weakest holding driver is ``sg13g2_nor4_1`` holding
high (19.9 kOhm at half the supply), ``sg13g2_buf_1`` holds at 3.95 and
4.82 kOhm and ``sg13g2_buf_4`` at 0.99 and 1.21 kOhm.

On build 4 the check judged 35,462 net levels of the lane and 56,925 of the
top: 14,483 and 15,999 within their margin by charge sharing, 18,527 and
30,768 by the bound with the holding driver, 2,452 and 10,158 over. The
worst glitch bound is 0.79 of the supply. Release 2.0's layouts gave 2,070
and 9,866 over (after the first run, whose 7,208 unresolved port nodes were
counted as aggressors at the fastest edge until the script read ports).
The nets over their margin are mostly the long ones of the top (port nets
of the register port at 190 to 265 fF of coupling, the sample exchange and
the broadcast) and logic nets of both levels whose coupling is 60 to 75% of
their capacitance. For such nets the victim's time constant (1 to 5 kOhm
against 50 to 300 fF) is far above the aggressors' fastest edges (8 to 50
ps at the fast corner), so the bound equals the charge-sharing share. The
bound lets every neighbour switch together with the edge it has at its
driver and holds the margin for an indefinitely wide glitch; a margin by
glitch width, and each aggressor's edge where it runs beside the victim,
would be the next refinements. Spacing or stronger holding drivers for
some 7,000 nets were not made in this release.

Not done
--------

* Timing windows: every aggressor is taken to switch at the victim's worst
  moment, in timing and in noise.
* Noise on the top's ports from the chip's wiring is the integrator's
  (doc/integration.rst gives the port nets' own coupling).
* The noise bound lumps each net at one node; a node far along a
  distributed net can see more than that node.
