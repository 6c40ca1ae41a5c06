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
   * - hold ECO on the routed layout
     - ``lane-eco``
     - ``top-eco``
   * - overrange ECO and its hold stage
     -
     - ``top-release``
   * - views and hand-off
     - ``lane-handoff``
     - ``top-handoff`` (``handoff`` for both)

Sources of the release
----------------------

Release 1.5 froze the RTL. ``rtl/``, ``model/`` and ``tb/`` hold that frozen
design, so make rebuilds release 1.5's layout from them exactly, and the lane
reads nothing else. Release 1.6 changes the top alone, by the overrange
counter. Its RTL, reference model and bench changes stand in one patch,
``eco/overrange.patch``, which ``make eco-source`` applies to a copy of the
three folders in ``build/eco/source``. The top's sign-off configuration, the
bench runs and the four-state check read that copy through
``designs/rgc_top_eco.json``. The checkout alone is enough for both builds:
nothing is taken from the project's history.

Functional ECO
--------------

A functional change after layout is made on the routed top, so that every
placed cell and routed wire of the base stays as it is. The overrange ECO is
the first, and its stage is meant to be reused.

Inputs:

* the base top after its hold ECO, which ``make overrange-start`` copies to
  ``build/top/overrange/start`` before anything else runs, since the hold
  stage empties its own folder whenever it runs again;
* the new logic as modules of their own: the counter from the patched RTL,
  and the read override in ``eco/rgc_overrange_read.sv``, which puts the new
  register and the new ``ID`` bits in front of the register file's read data
  flops;
* ``eco/overrange.sdc``, which has these modules synthesized for half the
  core period, since their cells end up in gaps between the base cells with
  longer wires than a placement of their own would give.

Steps, each a make target that the next one calls:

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
   variant's views, narrowing the TopMetal2 straps as for the base.
#. ``top-release``: sign-off's extraction of the ECO's DEF, and the same
   hold stage as the base's, into the release's folder, which sign-off, the
   views, the patterns and the hand-off read.

Checks:

* ``frozen`` in the top's sign-off: ports, pins, pin order, outline and
  placement of the start, and its clock tree except the new sinks and the
  count clock buffer (names ``u_overrange.*``);
* ``equiv`` between the final netlist and the joined netlist, and ``rtl``
  between the final netlist and the patched RTL;
* the script stops when a base cell is moved or removed, when a trunk net
  would be routed again, or when a chain does not come out one share longer;
  it prints the cells added by kind and area, every resized cell, and the
  nets routed again, and ``eco:`` lines of the hold stage give the same;
* the whole of sign-off and our own checks on the release layout, as for
  any other.

To reuse the stage for another change, put the RTL, model and bench changes
into a patch under ``eco/``, write the override of any existing logic as a
module beside ``rgc_overrange_read.sv``, and give the join script the nets
that the new modules read and drive.
