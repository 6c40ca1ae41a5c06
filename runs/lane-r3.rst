lane-r3: lane at 78 um straps, figures recorded
===============================================

The grid went back to TopMetal1 straps at 78 um (lane-r2), and the layout was
built again from synthesis. It is the same layout as lane-p78, to the byte of
its DEF. Sign-off passed every check of the flow and failed only on the two
that judge the bench:

::

  PASS  slack        63 of 63 items passed      setup_slack_ns=0.594678 hold_slack_ns=0.07319
  PASS  clocks       15 of 15 items passed      clock_skew_ns=0.128 clock_slew_ps=57.8 port_skew_ns=0.076
  PASS  ir           2 of 2 items passed        ir_drop_pct=0.090 (1.08 mV), limit 0.6
  PASS  drc          3 of 3 items passed        (the kit's extra rules not run)
  PASS  lvs          10 of 10 items passed
  FAIL  coverage     1 of 3 items passed
  FAIL  mutants      0 of 2 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rgc_lane (not signed off): 26 passed; failed: coverage, mutants

The run was made with ``--record``, which wrote the lane's row of
runs/signoff.csv.

coverage and mutants fail because the lane's bench entry lists the top's
workload run alone. Two partial runs, each with its own output folder and a
copy of the design file that lists all ten runs of the top's bench, showed
what that entry would give. coverage passed (lines and branches over 90%). Of
the mutants, the bar over all modules passed, but only 9 of 20 control
mutants were caught. Among the survivors are a table write enable stuck at 1,
a lost ``mbist_start``, and BIST patterns and write enables that no run
detects, since the BIST test passes on fault-free SRAM models whatever the
controller writes. Both checks stand in signoff/pending as bench work.

Setup binds in the BIST controller's compare logic, which gathers the read
data of all four SRAMs into one fail flag. Hold binds at the fast corner by
73 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-r1
     - lane-r2
     - lane-r3
   * - strap pitch
     - 78 um
     - 39 um
     - 78 um
   * - setup slack, slow (ns)
     - +0.646
     - +0.256
     - +0.595
   * - hold slack, fast (ns)
     - +0.067
     - +0.041
     - +0.073
   * - static drop (typical)
     - not run
     - 0.039%
     - 0.090%
   * - power, workload
     - not run
     - 52.40 mW
     - 52.56 mW
   * - placed cells
     - 15,728
     - 15,684
     - 15,785
   * - failing checks
     - structure, bench, gatesim; four could not run
     - coverage, mutants, record
     - coverage, mutants

Left unchecked in this run: the kit's extra DRC rules (as at a release for a
block of this size), density, and the inside of the SRAM macros (black boxes
at DRC and LVS).

lane-r4 repeated the whole run on the same layout, streamed once more into the
GDS that the hand-off carries, with the two pending rows in place. It gave
``SIGNOFF OPEN rgc_lane (not signed off): 27 passed; open: coverage, mutants``,
and record passed against lane-r3's figures.
