eco-r2: the overrange counter joined to the routed top
======================================================

Release 1.6 adds the ``OVERRANGE`` register as a functional ECO on release
1.5's routed top (``make top-release``, doc/flow.rst). The stage was brought
up in the runs below on this machine's build of release 1.5, at 8 threads,
each judged by the hold stage's timing of the routed layout with sign-off's
own parasitics (worst over each mode, before the hold repair) and, from run
f on, by sign-off and the flat checks. Every run kept every base cell in its
place; ``frozen`` passed on each that it was run on.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, func slow
     - setup, shift slow
     - what failed
   * - a
     - counter synthesized at the core period; every new cell at the mean
       of its pins
     - -4.152 ns
     - +1.110 ns
     - a 28-stage ripple add, strung 1.3 mm along the band; the count clock
       on one ``slgcp_1`` for 32 flops
   * - b
     - modules synthesized for half the period; one buffer after the gate;
       compare cone placed first
     - -2.010 ns
     - +0.730 ns
     - the adder still strung between the hits register and the read flops
   * - c
     - the placer spreads the new cells, base locked
     - -0.134 ns
     - +0.604 ns
     - the low count bits sat by the hits register, 850 um from the read
       flops
   * - d
     - the count side placed without pull from the compare cone
     - +0.186 ns
     - +0.569 ns
     - the read select net on ``buf_1`` buffers across 900 um
   * - e
     - setup repair of the new paths on the global routes, 1.5 ns margin,
       base endpoints left out
     - +0.460 ns
     - +0.675 ns
     - see f
   * - f
     - (sign-off run ``ovr_s1``)
     - +0.467 ns
     - +0.717 ns
     - fanout over 8 on the count clock buffer (32) and a leaf (10); clock
       slew 354 ps (typical) at a hits register; skew 1.286 ns; flat shift
       +0.898 ns
   * - g
     - count clock through four buffers; clock pins only on leaves with
       room, or a copy of a leaf's driver
     - +0.467 ns
     - +0.994 ns
     - 16 nets without parasitics: buffer names held raw brackets; skew
       1.379 ns
   * - h
     - reset and scan enable through buffers of the ECO's own; plain names
     - +0.466 ns
     - +0.784 ns
     - the repair put three buffers into the base's reset tree; skew
       1.383 ns
   * - i
     - no repair may change a base net; count gate on the tree net 0.6 ns
       before the leaves
     - +0.467 ns
     - +1.112 ns
     - skew 0.745 ns
   * - j
     - count gate 1.0 ns before the leaves
     - +0.435 ns
     - +1.091 ns
     - sign-off run ``ovr_s2`` passed every group but ``lvs`` and ``levels``
       (the lane's verdict was older than its rebuilt GDS) and ``record``,
       and a first release build signed off; but the top's shift-mode setup
       was 0.067 ns under release 1.5's +1.158 ns
   * - k
     - head buffers of the new reset and scan enable on the tree's net with
       the most slack
     - +0.437 ns
     - +1.120 ns
     - none; taken for the release

Causes and fixes
----------------

The counter's add is 32 bits wide but takes at most 8 a beat. Synthesized at
the core period on its own, it came out as a ripple of 28 stages that the
synthesis estimate passed with 0.67 ns to spare, and in the gaps between the
base cells its gates drove long wires at 0.3 to 0.8 ns a stage. The ECO's
modules are now synthesized for half the period (``eco/overrange.sdc``),
which gives a 15-level adder.

Placing each new cell at the mean of its pins strings a chain out between
its two ends. The compare cone reads the ``res_`` port registers at
x = 2,400 um and the read override feeds the read data flops at
x = 1,100 um, so the adder spread over the whole distance between them.
The cone is now placed from its inputs alone and the count side from
everything but the cone, so that only the four hits nets and the gate's
enable cross the band, and the placer then spreads each group into the room
around it with every base cell locked.

The placement's and the global route's estimates read the new paths 0.6 to
0.7 ns faster than sign-off's extraction of the routed layout. The address
decode of the read override sits near the access registers at x = 141 um,
and its select net, on the ``buf_1`` buffers that the electrical repair had
chosen, took 3 ns to reach the 32 muxes. The setup repair now runs on the
global routes with a 1.5 ns margin, and only the new endpoints are timed
while it runs, because the repair stops at the first endpoint that it cannot
change. It took the func setup from +0.186 to +0.460 ns.

Sign-off's fanout limit of 8 holds on clock nets as on any other, and the
res_ column's leaves were full. Clock pins now join only leaves with room; the
two hits registers that find none near them share a copy of the nearest
leaf's driver on that driver's own input. The count clock's 32 flops take
four buffers of eight. Hung from a leaf, the gate and its buffers put the
count flops 1.0 ns after the base's registers, so the gate now hangs from the
tree net whose arrival is 1.0 ns before the mean of the leaves near it
(``clknet_7_0_0_clk``), as the base's own gates hang higher in the tree than
the registers beside them.

The new flops' resets on the reset tree's leaves, and then on its earliest
nets, let the electrical repair buffer those base nets: up to three buffers
went into the chain that also feeds the lanes' reset pins, and the flat
shift-mode reset path fell from +1.317 to +0.898 ns. The new flops now take
reset and scan enable through buffers of their own, whose head buffer stands
at the nearest pin of an early net of the tree, and no repair of the ECO may
change a base net. One net of each tree gains one load. Run j hung the
head buffers from the earliest net near each group, which on the count side
was the reset tree's trunk towards the lanes and the table engine: one more
load there took the top's shift-mode setup (``rst_n`` through the bypass to a
clock gate's enable in the table engine) from +1.158 to +1.091 ns. Run k
takes the net with the most setup slack near the group instead.

Release layout
--------------

The ECO script's lines in the release build (run release-1.6, commit
1a0e4f9)::

  overrange join: 318 cells added, 506 nets made or joined
  overrange eco: count clock through 4 buffers of at most 8 flops
  overrange eco: RESET_B of 4 flops from net8215 through 1 buffers
  overrange eco: SCE of 4 flops from net7968 through 1 buffers
  overrange eco: RESET_B of 32 flops from net9229 through 5 buffers
  overrange eco: SCE of 32 flops from net8118 through 5 buffers
  overrange eco: count clock gate on clknet_7_0_0_clk, 0.087 ns from the aim of 1.599 ns
  overrange eco: 2 clock pins joined to leaves of the tree
  overrange eco: 2 clock pins on a copy of sg13g2_buf_8 clkbuf_leaf_67_clk beside clknet_leaf_67_clk
  overrange eco: chains 8 1382 flops, 9 1382 flops, 10 1383 flops
  overrange eco: 351 cells added, 0 resized, 0 removed, 0 moved
  overrange eco: 546 nets made or joined by the ECO, routed again
  overrange eco: 721 nets with new wires, 0 of 8 trunk nets among them

and the hold stage's after it::

  eco: 28 cells added, 2 resized, 0 removed, 0 moved by the repair
  eco: 60 nets routed again
  eco: the router wrote 3 of 8 nets under a non-default rule anew clknet_4_0__f_clk, clknet_leaf_0_clk, clknet_leaf_1_clk
  eco: 191 wire paths under a non-default rule before the ECO and 191 after

The 351 cells of the ECO, by kind (area in um2): 36 scan flops (2,493.0),
one clock gate (30.8), 33 buffers (431.8: four count clock buffers, one copy
of a leaf driver, twelve reset and scan enable buffers, fifteen from the
electrical repair of the new nets and one from the setup repair) and 281
gates of logic (2,729.1). The counter and its buffers stand between
x = 1,039 and 2,554 um and y = 869 and 1,153 um: the compare cone and the
hits register by the ``res_`` port registers, the count, its adder, gate and
buffers by the read data flops. The 77 cells of the read override stand
between x = 192 and 1,153 um, its address decode by the access registers.
The ``ID`` bits that the revision changes are 8 (1 to 0) and 9 (0 to 1): the
override's ``_076_`` and ``_077_`` decode a read of ``ID``, ``_078_`` and
``_079_`` clear bit 8 and ``_080_`` to ``_082_`` set bit 9 in front of
``response_rdata[8]`` and ``[9]``, and the existing read logic's own ``ID``
gates are left as they are.

The ECO's detailed route ended with no violations, and every trunk net kept
its wires; the router rewrote 175 nets beside the 546 that the ECO had
joined. Global routing ran incrementally and reports no overflow of its own;
sign-off's ``routing`` group passed. The frozen check counts the hold stage's
cells as well (379 added, 2 resized, 0 moved or removed, 770 nets rerouted).

The ECO left the fast corner's hold at +0.068 ns, under the hold stage's
trigger of 0.09 ns, so the stage repaired every end under its 0.12 ns
margin. Its 28 buffers went onto thirteen of the read data flops' inputs
(new nets) and onto base nets: five ``ds_`` and one ``us_`` port register
input, an input buffer, three alignment history registers, a table's write
data register and the scan inputs of four registers. It resized two base
hold cells (``hold10319`` and ``hold10347``, ``dlygate4sd1`` to
``dlygate4sd2``). No other base cell was resized, and the ECO itself
buffered no base net.

Before and after
----------------

Release 1.5 against the release build of this stage (runs release-1.5 and
release-1.6); the full table by mode and corner is in runs/release-1.6.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - top setup, slow, func / shift
     - +0.472 / +1.158 ns
     - +0.441 / +1.119 ns
   * - top hold, fast
     - +0.101 ns
     - +0.121 ns
   * - flat setup / hold / shift setup
     - +0.511 / +0.033 / +1.317 ns
     - +0.484 / +0.052 / +1.297 ns
   * - clock insertion / skew, flat
     - 2.794 / 0.468 ns
     - 2.850 / 0.521 ns
   * - chains 8 / 9 / 10
     - 1,370 / 1,370 / 1,371
     - 1,382 / 1,382 / 1,383
   * - placed cells at the top
     - 26,337
     - 26,716

Not checked here: the ECO's placement and repair were judged on one build
of release 1.5; the stage's figures on a second placement of the base were
not taken.
