Build flow
==========

Each level is taken from RTL to GDS by make: synthesis, the layout flow
with our floorplan, pin, grid, clock and repair hooks, an ECO stage on the
routed layout, the hand-off views and sign-off. A stage is made again when
the content of its inputs changes, not their dates, so a build folder can
be reused across checkouts. ``make signoff`` starts from an empty build and
runs every stage, the sign-off command on both levels and our own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - lane
     - top
   * - synthesis
     - ``lane-synth``
     - ``top-synth`` (each lane a black box with its timing view)
   * - floorplan to route and final report
     - ``lane-final``
     - ``top-final``
   * - ECO on the routed layout: hold, and timing with coupling
     - ``lane-eco``
     - ``top-eco``
   * - views and hand-off
     - ``lane-handoff``
     - ``top-handoff`` (``handoff`` for both)

ECO stage
---------

The stage times the routed layout twice: with sign-off's own parasitics,
and with the crosstalk check's (coupling at twice its value for late
arrivals and without it for early ones, ``make check-crosstalk``). A layout
that meets hold by 0.09 ns under the first and setup and hold under the
second, with no pin over the transition limit there, is copied through.
Otherwise the stage repairs transitions, then setup to 0.2 ns and hold to
0.05 ns against the second set of parasitics, routes the changed nets,
extracts again and repeats, up to three repairs and a last timing. At the
top the lanes are timed there by their crosstalk views: late arrivals by the
view written from the lane's parasitics with the coupling at twice its
value, early arrivals by the view written without it (``read_liberty -max``
and ``-min``). One view could not serve both, because the model writer takes
each clock-to-output arc from late arrivals only, and a view from the late
parasitics would give the top's hold the lane's slowest outputs.
The clock tree and every cell on it stay as routed. Each repair estimates
the wires of its new cells with their coupling grounded, which hides part of
what the check sees: on the top a first repair that ended at setup -0.02 ns
and hold +0.05 ns by its own timing read -0.24 and -0.33 ns once routed and
extracted, and the second repair took hold to +0.05 ns (run crosstalk-r1).
The stage fails if hold under the flow's own extraction falls below 0.03 ns
or setup at the slow corner below 0.15 ns; a layout that still misses the
crosstalk check leaves the stage as repaired, and the check reports it.

Transitions and spacing under coupling
--------------------------------------

Both levels' constraints limit every net's transition to 1.0 ns at the
slow corner, where the kit's cells allow 2.5 ns. The figure comes from the
period. A register-to-register path has 7.10 ns after the setup
uncertainty, and the top's longest paths pass 8 to 12 cells, so a cell
gets 0.6 to 0.9 ns on average. An input edge of T adds roughly T/2 to the
cell that receives it, so an edge of 1.0 ns already takes most of one
cell's share, and one of 2.5 ns would take a third of the period over two
cells. A slow edge is also what coupling moves most, since a neighbour's
swing shifts the victim's crossing by about the coupling's share of the
capacitance times the edge.

The limit must hold under the crosstalk check too, where late arrivals take
each coupling capacitance at twice its value. The extraction of release
2.1's top gave its signal wires 0.122 fF/um of coupling against 0.067 fF/um
to ground, 65% of the wire capacitance, so a late edge on a long net sees
about 1.65 times the capacitance of the nominal one, and its edge grows
nearly in that ratio. So the limit is held three times over. The flow's
repairs before routing work on wire estimates without coupling, and keep
40% of the limit in hand (``SLEW_MARGIN``), which puts a long net's edge at
about 0.6 ns nominal and 1.0 ns late. Sign-off's electrical check holds the
nominal edge to the limit. The ECO stage repairs transitions against the
check's late parasitics (``repair_design`` ahead of its timing repair) and
counts any pin over the limit there as a miss.

Long data nets are also routed at twice the minimum spacing on Metal3 to
TopMetal1 (``flow/scripts/signal_spacing.tcl``, before global routing): a
net of 400 um behind a ``sg13g2_buf_4`` at the slow corner loses about
40 ps to its neighbours at twice the coupling, and one of 2,000 um over
0.25 ns, while doubling the space takes the coupling to wires on the same
layer about in half. Nets whose pins span more than 800 um at the top (400
um in the lane), and nets over 100 um on paths with less than 0.3 ns of
setup slack by the placement's estimate, get the rule. Metal2 is left out
of it: the lane pins stand at a 0.96 um pitch on Metal2, and the rule on
every long net into them gave the router over 150,000 violations in its
first pass (run crosstalk-r2). The ECO stage and the trunk script leave the
rule's nets to the router as any other data net.

The top's clock tree is built from buffers and inverters of drive 4 to 16
only. Under the crosstalk check the delay of a weak tree cell moves most:
a ``sg13g2_inv_1`` or ``sg13g2_buf_2`` in the tree read 0.24 to 0.35 ns late
against 0.13 to 0.20 ns early, and setup and hold lose that difference
wherever the launch and capture clocks have parted (run crosstalk-r2).

Sources of the release
----------------------

``rtl/``, ``model/`` and ``tb/`` hold the RTL, reference model and bench of
the shipped design, and both levels are built from them. Release 2.0 took
release 1.6's sources into these folders byte for byte: release 1.6 had
added the overrange counter as a functional ECO on release 1.5's routed top
(below), and kept its RTL, model and bench changes in a patch applied to a
copy, so that ``rtl/`` still rebuilt release 1.5. The lane reads only its own
synthesis inputs (``files`` of ``designs/rgc_lane.json``), which did not
change, so its layout and views are those of release 1.5 and 1.6.

Functional ECO
--------------

A functional change after layout can be made on the routed top, so that
every placed cell and routed wire of the base stays as it is. Release 1.6
added the overrange counter this way. The stage left the flow when release
2.0 laid the top out again from the folded sources; its scripts stand at
commit 1a0e4f9 (``flow/overrange.mk``, ``flow/rgc_top/overrange_*.tcl``,
``eco/``, ``designs/rgc_top_eco.json`` and the ``[frozen]`` table of
``signoff/rgc_top.toml``), and run eco-r2 records how it was closed. The
procedure below is the one that release 1.6 used.

Inputs:

* the base top after its hold ECO, which ``overrange-start`` copied to
  ``build/top/overrange/start`` before anything else runs, since the hold
  stage empties its own folder whenever it runs again;
* the new logic as modules of their own: the counter from the patched RTL,
  and the read override in ``eco/rgc_overrange_read.sv``, which puts the new
  register and the new ``ID`` bits in front of the register file's read data
  flops;
* ``eco/overrange.sdc``, which has these modules synthesized for half the
  core period, since their cells end up in gaps between the base cells with
  longer wires than a placement of their own would give.

Steps, each a make target of that commit that the next one calls:

#. ``overrange-synth``: synthesis of each module with the top's libraries,
   cell list and script.
#. ``overrange-netlist``: the join script (``flow/rgc_top/overrange_join.tcl``)
   on the base's synthesized netlist. It finds every net that it joins by
   query, from the registers and ports that the RTL names, and writes the
   netlist that sign-off compares the layout with (``files.synth``).
#. ``overrange-layout``: ``flow/rgc_top/overrange_eco.tcl`` on the start
   database. It runs the same join, swaps the new flops for scan flops with
   the flow's own map, and places the new cells: the compare logic at the
   ``res_`` port registers and the count, its adder and the read override at
   the register file, each from the mean of the pins that it shares a net
   with, then spread by the placer and legalized with every base cell locked.
   The count clock runs through buffers of at most eight flops, and its gate
   hangs from the clock tree's net that arrives 1.0 ns before the leaves
   near it, so that the count flops see the clock among the base's
   registers. The other new clock pins join leaves near them that have room
   under the fanout limit, or a copy of a leaf's driver. Reset and scan
   enable reach the new flops through buffers of their own, whose head joins
   the net of its tree with room and the most slack near the group. The new
   flops join chains 8 to 10, twelve each. The new nets are repaired for slew
   and load, and the new paths for setup on the global routes, with every
   base cell and base net kept. The nets whose pins changed are routed
   again, incrementally, then the trunk script, fill and the supply
   connections run, and the flow's final report and stream write the
   variant's views.
#. ``top-release``: sign-off's extraction of the ECO's DEF, and the same
   hold stage as the base's, into the release's folder, which sign-off, the
   views, the patterns and the hand-off read in release 1.6.

Checks:

* ``frozen`` in the top's sign-off: ports, pins, pin order, outline and
  placement of the start, and its clock tree except the new sinks and the
  count clock buffer (names ``u_overrange.*``);
* ``equiv`` between the final netlist and the joined netlist, and ``rtl``
  between the final netlist and the patched RTL;
* the layout script stopped when a base cell was moved or removed, when a trunk net
  would be routed again, or when a chain did not come out one share longer;
  it printed the cells added by kind and area, every resized cell, and the
  nets routed again, and ``eco:`` lines of the hold stage gave the same;
* the whole of sign-off and our own checks on the release layout, as for
  any other.

To reuse the stage for another change, restore those files from commit
1a0e4f9, put the RTL, model and bench changes into a patch under ``eco/``,
write the override of any existing logic as a module beside
``rgc_overrange_read.sv``, and give the join script the nets that the new
modules read and drive. The ``[frozen]`` table then names the start
database and the new cells' names.
