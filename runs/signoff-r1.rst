signoff-r1: both levels signed off from a clean build
=====================================================

``make signoff`` removed the folders that the levels are built in, took the
lane and then the top from synthesis to GDS, views and hand-off, ran
``signoff run`` in full on the lane and then on the top, one at a time, and
then the project's own checks. It ran with ``SIGNOFF_ARGS=--record``, since
the layouts of top-r8 moved the recorded figures past their 2% (the lane's
setup slack from +0.595 to +0.862 ns), and took 1,428 s on 8 threads held
to seven cores: 163 s for the build, 385 s for the lane's sign-off, 708 s for
the top's and 172 s for the own checks.

::

  SIGNOFF PASS rgc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record after 548 s
  SIGNOFF PASS rgc_top: 30 passed; not applicable: frozen, rebuilt, faults, record after 1256 s
  make signoff in 1428 s, logs in build/signoff_logs
  make signoff: signed off

record is N/A because the run wrote runs/signoff.csv; the lane's pending rows
on coverage and mutants had been closed by the bench's BIST fault runs, and
the top's ``levels`` check passed on the lane's verdict. The kit's extra DRC
rules were left out at both levels (``decks.extra_rules = false``, as a release
run of a design over 10,000 cells does; runs/decks-r1.rst runs them), and the
SRAMs and the lanes are black boxes in
the top's DRC and LVS.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - rgc_lane
     - rgc_top
   * - setup slack, slow corner
     - +0.862 ns
     - +0.278 ns
   * - hold slack, fast corner
     - +0.063 ns
     - +0.022 ns
   * - clock latency, skew (own registers)
     - 1.402 ns, 0.098 ns
     - 2.460 ns, 0.180 ns
   * - static drop, typical corner, workload power
     - 0.069% (0.83 mV) at 52.7 mW
     - 0.809% (9.71 mV) at 300.8 mW
   * - placed cells, cell area
     - 16,177, 274,526 um2
     - 24,237, 474,892 um2
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Own checks
----------

Every own check passed. The power grid check scales sign-off's current files
by 1.25 and adds the levels' drops:

.. list-table::
   :header-rows: 1

   * - rail
     - lane at 1.25 x peak
     - top at 1.25 x peak
     - sum, against 2%
     - worst share of the derated current limit (lane, top)
   * - VDD
     - 0.064%
     - 1.011%
     - 1.075%
     - 29.9% (Metal1), 81.5% (Metal1 cell pins)
   * - VSS
     - 0.087%
     - 0.787%
     - 0.874%
     - 33.6% (Metal1 cell pins), 70.3% (Metal1 cell pins)

At peak the top's drop is 0.809% (VDD) and 0.630% (VSS) against its share of
0.9%, and the lane's 0.051% and 0.069% against 0.6%.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat timing, func, slow: setup, hold
     - +0.207 ns, +0.164 ns
   * - flat timing, func, fast: hold
     - +0.016 ns
   * - flat timing, shift, slow: setup
     - +0.233 ns (u_lane2 reset pins, through the bypass)
   * - clock insertion and skew, flat, slow
     - 2.578 ns (limit 5.1), 0.233 ns over 12,047 register pins (limit 0.7)
   * - reg_clk insertion, skew
     - 1.020 ns, 0.016 ns over 82 registers
   * - trunk widths
     - PASS, 8 nets, none under twice the minimum width (top-r8)
   * - scan shift
     - 12 chains, 12,129 flops, each pattern out after its length
   * - TopMetal2 spacing
     - 0 violations, 39 parts over 5 um wide in the top; none in the lane
   * - latency and update rate, final netlists
     - 16 cycles (at most 16), 1.000 update a clock

``make checks-bad check-power-bad`` then failed each check on its bad input, as
it must. Not run here: the four-state reset check (CI's ``xcheck``), the
kit's extra DRC rules and the stricter antenna deck of the closing notes.

Later runs
----------

signoff-r2 was the same command on a layout with the port registers fenced
into their columns, which kept sign-off at both levels but failed two own
checks (top-r9). With the fence taken out, signoff-r3 built the layout of
this run again: both levels gave SIGNOFF PASS, every own check passed with the
figures above, and the recorded runs/signoff.csv came out equal to this run's,
in 1,223 s.
