lane-r1: first routed lane and first full sign-off
==================================================

The lane was taken from its placed database through the clock tree, timing
repair at the slow and fast corners, global routing with antenna repair,
detailed routing, fill and GDS in 54 s on 8 threads. The router left no
violation after five passes, and the tree reached 2,003 sinks with 393
buffers:

::

  [INFO CTS-0901]  Latency 1129.1 - 1302.4 ps, skew 173.3 ps, largest slew at a register 85.3 ps
  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
  [INFO GRT-0015] Inserted 52 diodes.
  detailedroute__route__drc_errors__iter:5 0

The sign-off run then found one fault of the flow:

::

  FAIL  structure    6 of 7 items passed
        fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Synthesis drives each tied-off scan output through a buffer from a tie cell.
When the chain took the port, the scan stitch left that buffer in place, still
driving a net named after the port, and the final netlist read as two drivers
on ``scan_out``. The stitch now removes a driver that it leaves without a load,
back to the tie cell, and the two buffers and the tie are gone from lane-r2 on.

The flow's own drop analysis at the end of the layout read 7.45 mV on VDD at
the slow corner, with activity by default rather than from a workload,
with the worst cells on Metal1 rails midway between TopMetal1 straps 78 um
apart. Sign-off could not measure the drop in this run because the workload
failed (below), so lane-r2 tried straps at half the pitch.

Everything that needs the bench failed with it: the top's testbench, in which
the lane is simulated as ``dut.u_lane0``, was still being written and stopped
with ``BENCH FAIL test=workload ... the canceller did not converge``. bench
and gatesim failed, and coverage, mutants, power and ir could not run.

The kit's extra DRC rules run on one core each. Four of the six passes were
clean, and the two others were stopped after 27 minutes so that the next run
could start. The main decks (front end, back end, wells) found nothing, and
LVS passed. From lane-r2 on the extra rules are left to the release run, as
sign-off allows for a block of over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, func mode)
     - lane-r1
   * - setup slack, slow corner
     - +0.646 ns
   * - hold slack, fast corner
     - +0.067 ns
   * - placed cells
     - 15,728
   * - router violations, main DRC markers
     - 0, 0
   * - verdict
     - stopped in drc; structure failed, bench items failed or could not run
