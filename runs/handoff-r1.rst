handoff-r1: standalone hand-off SDCs and the hand-off check
===========================================================

The hand-off of signoff-r3 (commit f27d59a) held copies of the project's SDCs,
which source the sign-off command's SDC helper by an absolute path, so an
integrator without that helper could not read them. ``make handoff`` now
writes plain SDCs, one per mode and corner, with ``scripts/handoff_sdc.tcl``,
and ``make handoff-check`` reads the hand-off as the integrator would. Both
were run on a copy of the signoff-r3 hand-off, since the build folders were
being rebuilt at the time. The hand-off recipes ran on that copy with
``make -o lane-views -o top-views`` and the view folders pointed at it.

Standalone SDCs
---------------

Each of the 18 files was read back in a second session, whose effective
constraints (``write_sdc``) equalled those of the first once each reference
pin's delay was made a number. The mean arrivals written at the top are:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - slow
     - fast
   * - ``clk``, func
     - 2.461 ns
     - 0.953 ns (shift)
   * - ``reg_clk``, func
     - 1.021 ns
     - 0.410 ns (shift)
   * - lane ``clk``, func
     - 1.402 ns
     -

The sign-off session does not count from the mean itself but from the clock
arrival at the register nearest it, early or late with its 5% derate. Timed
on the same hand-off views at the slow corner, func mode, the two differ by
about 0.18 ns, which is half the early-to-late spread of the reference
register's arrival:

.. list-table::
   :header-rows: 1

   * - budget
     - setup, helper
     - setup, plain SDC
     - hold, helper
     - hold, plain SDC
   * - ``us_``
     - +2.773 ns
     - +2.951 ns
     - +0.176 ns
     - +0.363 ns
   * - ``ds_``
     - +2.221 ns
     - +2.400 ns
     - +0.156 ns
     - +0.343 ns
   * - ``res_``
     - +1.600 ns
     - +1.422 ns
     - +0.715 ns
     - +0.528 ns

The plain files count from the mean, as the specification's budgets do. Giving
them the sign-off session's figures instead would take the reference
register's early and late arrival per delay, which was not done.

Hand-off check
--------------

The check ran 18 OpenSTA sessions (two levels, three modes, three corners),
two OpenROAD sessions and two KLayout runs, two at a time, in 3 minutes. Each
started from an empty environment and read only the hand-off copy and the
kit's ``sg13g2_stdcell`` and SRAM views. 225 findings passed and one failed:

::

  PASS rgc_top func slow: us_*   97 ports,   97 timed,    0 idle, setup 2.951, hold 0.363
  PASS rgc_top func fast: ds_*   97 ports,   97 timed,    0 idle, setup 3.305, hold 0.073
  PASS rgc_top abstract: VDD taps on TopMetal2 at x = 506.67, 1560.00, 2613.33 um (north) and 770.00, 2350.00 um (south)
  PASS rgc_lane abstract: every one of the 310 netlist ports has a pin with a shape
  PASS rgc_top layout: cell rgc_lane placed 4 times, 141777 shapes of its own
  FAIL rgc_top layout: 228 of 244 cells differ from their source layouts, 228 of them with each shape twice

Every port of every budget was timed at every corner in every mode, with
positive setup and hold slack, but for ``scan_en`` (and ``test_mode``), which
case analysis holds. The worst port slacks were +1.422 ns setup (``res_``,
slow) and +0.073 ns hold (``ds_``, fast) at the top, and +1.531 ns setup
(``mbist_``) and +0.085 ns hold (``tw_``) at the lane.

The failure is real. The top's GDS merge takes the SRAM layout both from the
kit and from the lane's GDS, which already contains it, and the standard cells
likewise, so every such cell in ``rgc_top.gds`` holds each of its shapes twice
(the SRAM cell 1,938 shapes, against 969 in the kit and in ``rgc_lane.gds``).
The masks are the same, but the file is not the kit's layout. The merge list
of the top's flow settings is where it comes from. Until it is mended the
check fails on the hand-off.

The KLayout run also found that the cells along the top's west and east edges
draw their NWell up to 0.24 um and their pSD up to 0.07 um beyond the
outline. The check allows those two layers and reports the overhang, and the
integration notes give it as a keep-out.

Damaged copies
--------------

``make handoff-check-bad`` copied the hand-off twice by hard links and
damaged each copy:

.. list-table::
   :header-rows: 1

   * - copy
     - damage
     - findings that refused it
   * - removed
     - ``rgc_lane/rgc_lane_slow.lib`` deleted
     - ``FAIL rgc_top func slow: missing rgc_lane_slow.lib`` (and in bist and
       shift), the lane's own slow view missing, and the lane's checksums
   * - corrupted
     - the ``set_input_delay`` lines of ``us_data`` and ``us_valid`` cut from
       ``rgc_top/rgc_top_func_slow.sdc``
     - ``FAIL rgc_top func slow: us_* has 97 unconstrained ports``, the
       ports without input delay in ``check_setup``, and the top's checksums

Not checked
-----------

The check does not run DRC or LVS on the GDS, compare the timing views'
arcs with the netlist's timing, or read the lane's SPEF under the top's lane
instances for a flat analysis. The hand-off itself was not rebuilt with
``make handoff`` from the lead's build.
