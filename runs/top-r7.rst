top-r7: supply straps for the top's drop, and the full sign-off
===============================================================

With the flow's faults of top-r6 mended, the second full sign-off run failed
only on the drop, besides the lane's own verdict and the record:

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.1455 % (at most 0.9), 13.7 mV at u_lane3 (2360, 452.02)
        fail drop/VSS: 0.95133 % (at most 0.9), 11.4 mV at u_lane2 (800, 452.214)

Sign-off's analysis feeds each lane's whole current (52.6 mW of its own run)
into the top's grid near the lane's middle, and the southern lanes draw most
of theirs along the TopMetal2 straps from the north margin, whose three taps
carried 62 to 72 mA each against 25 mA at each southern tap. The straps over
the lanes were 10 um wide. At 15 um the drop was 0.95% on VDD, and at 20 um it
is 0.82%. The wider straps leave two VSS straps in the north margin too close
to a VDD tap that crosses the outer bus, so those stop at the core edge and are
fed from the south and through the lanes; VSS keeps its margin all the same.

At 20 um the router put a signal wire on TopMetal2 3.58 um beside a strap for
90 um, which breaks TM2.bR (5 um beside a line over 5 um wide, for runs over
50 um) while the router's own checks pass it, since the technology LEF lacks
the rule. Signals now stop at TopMetal1; they had used 97 um of TopMetal2 in
all.

::

  Power grid: north margin, VSS strap at 478.00 um stops at the core edge beside a VDD tap
  Power grid: north margin, VSS strap at 2584.00 um stops at the core edge beside a VDD tap
  TopMetal2 spacing: PASS, 0 violations
  PASS  ir           2 of 2 items passed      VDD 9.85 mV (0.821%), VSS 7.50 mV (0.625%) at 300 mW

.. list-table::
   :header-rows: 1

   * - figure
     - 10 um straps (second run)
     - 15 um straps (third run)
     - 20 um straps (top-r7)
   * - drop, VDD, typical corner
     - 1.146%
     - 0.953%
     - 0.821%
   * - drop, VSS, typical corner
     - 0.951%
     - 0.70%
     - 0.625%
   * - setup slack, sign-off, slow corner
     - +0.183 ns
     - +0.427 ns
     - +0.033 ns
   * - hold slack, sign-off, fast corner
     - +0.041 ns
     - +0.042 ns
     - +0.027 ns

The full run on the layout of top-r7 passed every check of the top's own:

::

  PASS  slack        69 of 69 items passed
  PASS  clocks       24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  OPEN  levels       0 of 1 items passed
        fail rgc_lane: build/signoff/rgc_lane/report.json says OPEN [open: listed at the block's level]
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for rgc_top: run once with --record, and commit it
  figures: ... power_mw=299.7 period_ns=7.324 setup_slack_ns=0.033259 hold_slack_ns=0.027082 ...
  SIGNOFF FAIL rgc_top (not signed off): 29 passed; failed: record; open: levels

The worst setup path now runs from the top's BIST expect register, which
fans out to the compare of all four master SRAMs' read data across both pairs,
to its fail flag: +0.033 ns at the slow corner, where the flow had read +0.486
ns. A sg13g2_nand4_1 on a long wire takes 1.80 ns of it. Hold is
+0.027 ns at the fast corner, on a downstream port register. The record check
failed only because the top had no row in runs/signoff.csv. A run with
--record on the same layout then wrote the top's twelve layout and timing
figures there. The bench could not be built at that moment, since it had begun
to import a package from a file that the design's bench list did not name yet,
so in that run bench, coverage, mutants, gatesim, power, ir and goals stopped
with an error; every layout, timing and deck check passed again.

Sign-off's drop is static and at the workload's power. The project's grid
check, run on the same files, read 1.026% (VDD) and 0.782% (VSS) at 1.25 times
peak, and at most 86.2% of the derated current limit (Metal1 cell pins; the
taps reach 72.7% on TopMetal2). Flat timing, the scan shift through the new
chains and the four-state reset check were not run on this layout here.
