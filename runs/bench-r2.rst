bench-r2: exact BIST length, fault rotation, a reset at the end of BIST and the peak workload
==============================================================================================

Commit 36711b4 put a registered compare beside each memory in ``rgc_mbist``, which made a run
5,639 beats long and changed the mutant draw. We first ran
``signoff run CONFIG --only design,bench,mutants -j 4`` on both levels with the bench of bench-r1
(build/bench_work/mutants_top and mutants_lane), then changed the bench (commit 1f42977) and ran
``--only design,bench,coverage,mutants -j 4`` (build/bench_work/after_top and after_lane). The
mutants of bench-r1 were matched to the new numbers by what they change.

.. list-table::
   :header-rows: 1

   * - level
     - bench-r1 number
     - now
     - change
   * - top
     - 23
     - 23
     - ``u_lane2`` BIST clock gate enabled while idle
   * - top
     - 25
     - 29
     - ``u_lane0`` compare of ``ENTER`` in the state decode
   * - top
     - 32
     - not drawn
     - the master's port-A compare; since 36711b4 each memory has its own compare, and the new
       draw holds none of them
   * - top
     - 92
     - 92
     - ``m0_valid`` not reset
   * - lane
     - 25
     - 26
     - ``element_down`` inverted
   * - lane
     - 91
     - 91
     - ``done`` not reset
   * - lane
     - 93
     - 93
     - ``us_valid_q`` not reset
   * - lane
     - 105
     - 104
     - ``!mbist_start`` lost from the lane's sample valid
   * - lane
     - 108
     - 106
     - ``HOLD`` goes straight to ``RUN``
   * - lane
     -
     - 109
     - ``!mbist_start`` lost from the lane's upstream valid (new in this draw)

Changes
-------

The BIST runs now check the port closure exactly. Started with the master pipeline idle, a run
keeps ``res_valid`` low for 5,653 beats: the eight drain beats, the beat that raises
``mbist_start``, the controllers' 5,639 beats, one beat of the lanes' input register on
``mbist_start``, the beat at which the top sees every group done and three beats of return.
``bist_round`` compares the gap with ``BIST_CLOSED_BEATS`` and no longer with a minimum. The
specification gives the 8 and the 5,639 but not the last six beats, which the bench takes from the
RTL's sequencer until the specification states them. Lane mutant 106, whose controllers are one
beat short, now fails::

  BENCH FAIL test=bist_faults at 46950.5 ns edge 6411: BIST with fault round 0 kept the ports closed for 5652 beats, 5653 expected

``bist_faults`` now makes ten rounds instead of six. In round r, group g (lanes 0 to 3, then the
master) takes slot (g + r) mod 10 of a list that holds a fault that only port A reads (a stuck
port-A read or a coupling fault) and one that only port B reads in each of the four memories, a
stuck cell, and no fault. Every group, the master included, thus meets a port-A-only and a
port-B-only fault in each of its memories, where before each group had its fault in one fixed
memory. This answers bench-r1's top 32, which is not in the new draw, so no mutant of this run
shows the gain.

``bist`` adds a core reset that reaches the lanes on the edge after their ``mbist_done`` rises,
while ``mbist_start`` is still high. Because the closure is exact, the bench times it from the
first closed beat. A probe in a scratch copy of the bench (not committed), with the reset one edge
later, saw ``mbist_done`` rise in lane 0 at edge 14,344, ``mbist_start`` fall at 14,345 and the
lanes' reset arrive after edge 14,345 with ``mbist_done`` high in all four. The committed count is
one edge earlier, so the reset arrives after edge 14,344, while ``mbist_start`` is still high; that
aim was not probed again. STATUS must read 0 afterwards, and the tables work again once cleared.

The workload run prints the crest factor of the downstream samples that it drives while adapting
(``FIGURE workload_crest_factor``, with ``workload_rms_lsb`` and ``workload_peak_lsb``), and takes
``+stimulus=flat``, ``corners``, ``sweep`` or ``stress`` for the power comparison below. Without the plusarg it
is unchanged. Only the default stimulus must converge, since the others are activity sources.

No run was added, so the top keeps its twelve and the lane its seven. The ``workload``, ``bist``,
``bist_faults`` and ``xcheck`` runs also pass in the simulator's four-state mode; the others were not
run there.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top before
     - top after
     - lane before
     - lane after
   * - mutants, all (bar 26 of 30)
     - 28 of 30
     - 28 of 30
     - 29 of 30
     - 29 of 30
   * - mutants, control (bar 14 of 20)
     - 19 of 20
     - 19 of 20
     - 15 of 20
     - 16 of 20
   * - lines
     -
     - 99.85%
     -
     - 99.52%
   * - branches
     -
     - 98.78%
     -
     - 98.39%
   * - bench, sum of the runs' CPU time in sign-off
     - 17.3 s
     - 29.0 s
     -
     - 17.7 s

The "before" runs did not include coverage. The one line and branch not reached at either level
is the ``default`` arm of the controller's state decode (``rgc_mbist.sv:115``), which the four-bit
state of commit 36711b4 brought and no input reaches. The top's CPU time was taken while the machine
ran about fifteen jobs. Run alone, the twelve runs take 8 s, ``bist_faults`` 3.7 s of it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run at the ports tells it apart
   * - top
     - 23, ``u_lane2`` BIST clock gate enabled while idle
     - The controller's clock then also runs in ``IDLE``, where the only register whose change
       can reach an output is the fail flag, which clears. The lane enters ``IDLE`` only after it sees ``mbist_start``
       fall, and the top records the flags on the edge that lowers ``mbist_start``, so STATUS is
       the same. The interface document holds ``mbist_fail`` only while ``mbist_start`` is 1, so
       the lane's own ports allow it as well. It costs power only.
   * - top
     - 29, ``u_lane0`` compare of ``ENTER`` in the state decode
     - The compare then matches ``IDLE``, so lane 0 goes from ``IDLE`` straight to ``RUN`` when
       it sees ``mbist_start``, and from ``ENTER`` (never reached) to ``IDLE``. Its run is the same
       sequence two beats earlier. The top waits for all five groups, and lanes 1 to 3 finish on
       the same edge as before, so STATUS, the closure and the tables are unchanged. The two
       skipped beats only separate a functional access from the rise of ``BIST_EN``, and the top
       has kept the functional side idle since the drain. Drawn at the lane level, where all four
       lanes would carry it, the master would finish last and the closure would be 5,652 beats,
       which the exact check catches.
   * - top
     - 92, ``m0_valid`` not reset
     - During a reset ``m0_valid`` keeps its value, and after release it moves down as one slot
       with no table enable (each table's own M0 to M2 enables are reset) and the reset
       operation code (an update), so it makes no SRAM access, write, acknowledge or count. Its
       only reader that reaches a port is ``pipeline_busy``, high for at most three edges after
       release. A BIST command reaches the sequencer's drain five edges after release at the
       earliest (two synchronizer edges, the access state and the command register), so the drain
       never sees it.
   * - lane
     - 26, ``element_down`` inverted
     - Every element then runs in the other direction, port B's read included, which is March C-
       over the reversed addresses. A fault at address a is detected by one order exactly when the
       fault at 255 - a is detected by the other, and both orders detect every stuck cell, read
       path and coupling fault of the bench's model. A script over both orders found only
       data-retention faults that tell them apart, and only with a hold time inside a window 5 to
       10 beats wide, which would test the controller's beat timing rather than March C-.
   * - lane
     - 91, ``done`` not reset
     - The new reset in ``bist`` leaves ``done`` high in every lane. The top ANDs the lanes'
       ``mbist_done`` with the master's, which is reset, and a lane clears its stale ``done`` two
       edges after the next ``mbist_start``, about 5,600 beats before the master can be done. So
       ``all_done`` never sees it, and no later run differs.
   * - lane
     - 93, ``us_valid_q`` not reset
     - In a reset it stays high for one edge, so the lane's ``res_data`` changes once while its
       ``res_valid``, which is reset, stays low. The top's port registers load a lane's residual
       only on its valid, and the bench cannot see the lane's ports.
   * - lane
     - 104 and 109, ``!mbist_start`` lost from the lane's sample or upstream valid
     - The top drops ``ds_valid`` and ``us_valid`` for the whole of ``BIST_BUSY``, which starts
       at least eight drain beats before ``mbist_start`` rises and ends four beats after it
       falls. A lane's tap samples come from at most four beats of history, so its
       ``smp_valid`` and ``us_valid`` are already low whenever ``mbist_start`` is high.

A lane-level run is the top's bench with the lane standing as ``dut.u_lane0`` to
``dut.u_lane3``, and it sees only the top's ports. No run of this bench can drive the lane's
ports apart from the top, so 93, 104 and 109 stay survivors. A bench of the lane alone would reach
them.

Crest factor and the peak workload
----------------------------------

Over the 24,896 downstream samples that the workload run drives while adapting, the complex
magnitude is 722.2 LSB rms and 2,896.3 LSB at peak, a crest factor of 4.010 (12.1 dB). The peak
is the format's largest magnitude, the sample (-2048, -2048), which 2.5% of the samples reach at
the corners and edges of the format. The rest are Gaussian at 420 LSB rms in I and in Q.

We ran sign-off's own power check (``--only power -j 4``, mode ``func``, typical corner) on each
stimulus at both levels, on copies of the final layouts that the flow wrote at 05:55 from the RTL
of commit 36711b4 (top layout, lane layout and views), with the bench of commit 1f42977. The runs
are in build/bench_work/workload, made by flow/workload.mk. The top's own figures leave out the
lanes, and the last column adds four lanes at the lane's power under the same stimulus.

.. list-table::
   :header-rows: 1

   * - stimulus
     - crest factor
     - rms (LSB)
     - lane total (mW)
     - lane macro
     - lane logic
     - lane clock
     - top total
     - top macro
     - top logic
     - top clock
     - top with four lanes
   * - workload (signed off)
     - 4.010
     - 722
     - 53.09
     - 26.03
     - 22.43
     - 4.63
     - 89.73
     - 25.70
     - 56.18
     - 7.85
     - 302.09
   * - flat, constant magnitude
     - 1.001
     - 722
     - 52.70
     - 26.11
     - 21.34
     - 5.25
     - 82.62
     - 25.94
     - 48.65
     - 8.03
     - 293.41
   * - corners, full scale every sample
     - 1.000
     - 2,896
     - 37.23
     - 18.21
     - 14.30
     - 4.72
     - 59.04
     - 12.93
     - 38.67
     - 7.45
     - 207.96
   * - sweep, every bin at random phase
     - 1.414
     - 2,048
     - 54.97
     - 26.34
     - 24.02
     - 4.60
     - 95.00
     - 26.18
     - 60.97
     - 7.85
     - 314.87
   * - stress, the sweep with random full-scale upstream samples and ``MU`` = 8
     - 1.414
     - 2,048
     - 55.90
     -
     -
     -
     - 98.30
     -
     -
     -
     - 321.91

Logic is the registers and gates. The stress row came from a later bench (commit b717487), which
only adds that stimulus, and its split was not tabulated. The signed-off workload does not draw the most: the sweep, whose
bins move to a far bin every beat so that every update writes all four tables and every entry is
read, draws 4.2% more (314.9 against 302.1 mW), although its crest factor is lower. At equal rms
the constant-magnitude stream draws 2.9% less than the workload. Full-scale corners every sample
draw 31% less, since every sample falls in bin 511, where the even tables are not written and the
interpolation difference is zero. The stress stimulus, which also makes the error signs random
and the steps the largest, draws 6.6% more than the workload (321.9 mW). We propose making the
sweep, or the stress stimulus if the upstream and the step are to be at their worst as well, the
signed-off workload.

Sign-off's power averages over the whole run, 53,681 ns, of which about 15% is the latency
impulse, two clears, register writes and the drain. Over the run's own window of full traffic
(``window_start_ns`` to ``window_end_ns``, 36,800 ns), set with ``from_ns`` and ``to_ns`` in copies of
the configurations in build/bench_work/workload, the figures are 17% to 20% higher:

.. list-table::
   :header-rows: 1

   * - stimulus
     - lane, window (mW)
     - top alone, window
     - top with four lanes, window
     - top with four lanes, whole run
   * - workload
     - 64.21
     - 105.77
     - 362.62
     - 302.09
   * - flat
     - 63.92
     - 97.99
     - 353.68
     - 293.41
   * - corners
     - 45.46
     - 68.94
     - 250.77
     - 207.96
   * - sweep
     - 66.40
     - 111.94
     - 377.55
     - 314.87
   * - stress
     - 67.49
     - 115.94
     - 385.89
     - 321.91

We then ran sign-off's ``power`` and ``ir`` on both levels of the same copies, with the top counting
each lane at the lane's figure (``power.macro_mw``), and the project's grid check
(``scripts/power_grid_check.py``, shares 0.6% lane and 0.9% top) on their results:

.. list-table::
   :header-rows: 1

   * - power, top with four lanes
     - top VDD drop at peak (share 0.9%)
     - VDD, both levels at 1.25 x peak (limit 2%)
     - worst share of the derated current limit
     - sign-off ``ir`` at the top
     - grid check
   * - workload, whole run, 302.1 mW
     - 0.796%
     - 1.066%
     - 95.2%, VSS Metal1 cell pin at (1547.72, 1330.56)
     - pass
     - PASS
   * - workload, window, 362.6 mW
     - 0.958%
     - 1.280%
     - 112.8%, same pin
     - fail, drop/VDD 0.958% (at most 0.9)
     - FAIL
   * - stress, window, 385.9 mW
     - 1.020%
     - 1.358%
     - 118.9%, same pin; Metal1 wire 104.0%
     - fail, drop/VDD 1.020%
     - FAIL

So the top's grid meets its drop share and the current limit only at the whole run's average.
At the power of full traffic it fails both, with the signed-off workload already. The layouts here
are the base variant that the flow wrote at 05:55, before the ECO stage, and their worst Metal1
pin at the whole run's power (95.2%) is already above the 81.5% that signoff-r3 recorded. These
runs are the lead's to repeat on the layouts that are signed off.

The top's sign-off run counted the lanes at 53.09 mW in the corners and sweep runs, where it found
a lane run of the same layout in build/signoff, and left them out in the others, so the table
takes the lanes from our own lane runs in every row.

What was not checked
--------------------

- The last six beats of the exact closure are not in the specification yet.
- The power window and the stimulus were tried on copies of the configurations only. The main
  configurations still average the signed-off workload over the whole run.
- Tables loaded with random words (more toggles on the read data and the 160-bit broadcast) were
  not tried as a stimulus. The adaptation overwrites such tables within the run.
- The power comparisons ran on the base layouts of 05:55, not on the ECO stage's results that
  sign-off now reads. flow/workload.mk copies the ECO's results by default, and its
  ``workload-compare`` with the workload stimulus alone gave 304.87 mW on them (lane 53.56, top
  alone 90.64), against 302.09 mW on the base layouts. The other stimuli were not repeated there.
- Gate-level simulation of the changed runs was not run here.
- The reset at the end of BIST was seen to land while the lanes hold ``mbist_done`` only with a
  probe in a scratch copy, since the committed bench may not look inside the design.
