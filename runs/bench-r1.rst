bench-r1: BIST faults, table contents after BIST and the clear's end
=====================================================================

The testbench passed every run, but no run could see a wrong BIST result,
since the kit's SRAM model has no faults, and no run looked at the tables
after a completed BIST. The lane's mutants therefore failed their control
bar. Both levels were run with
``--only lock,design,bench,coverage,mutants`` before and after the changes
below. The final figures of the top come from the landing check's run
(build/signoff/ci_top_function), those of the lane from build/signoff/bench_lane,
each on 8 threads; the first pair ran on 4 threads each.

Changes
-------

The table SRAM now takes the bench's own model (tb/rgc_sram_model.sv, the
``model`` of the SRAM's ``[[macro]]`` at both levels, and the simulator's
make include). It behaves as the kit's functional model: BIST inputs
selected by ``BIST_EN``, bit masks, write-through reads with ``REN``, reads
registered on the clock edge. A package of the bench holds a list of faults,
each a cell stuck at 0 or 1, a read path of port A or of port B stuck at one
address, or a coupling fault in which a rising bit at one address sets the
same bit at another. With the list empty it is the kit's model.

The new run ``bist_faults`` makes six BIST runs back to back without a
reset. In each, every group (lanes 0 to 3 and the master) gets one fault in
one of its SRAMs, the kind rotating so that every group meets every kind and
one group stays clean. Each run must show exactly the expected
``BIST_FAIL`` bits, keep the ports closed for at least the eight drain beats
and the controllers' 5,638 beats, and keep them closed as long as the first
run did. Every entry must then read 0xFFFFFFFF through ``TDATA``, and the
residuals over bins 40, 41, 300 and 511 must match the model, whose tables
are now all ones after a completed run. Before each run the bench writes
bins 40 and 41 of both taps, so that the last broadcast write of every table
is a value that a stuck write enable would leave behind. The run replaces
``random +seed=3`` at the top, which keeps twelve runs, and is added to the
lane's seven.

The model now also holds a table operation that waited for a clear to slot
L+7 or later, L being the last clear step, since the clear ends when its last
zero reaches the lanes at edge R+7. The forward run adds a ``TDATA`` write
that waits for a clear while the updates hit its entry every beat, so that
the slot it takes shows when ``CLEAR_BUSY`` fell.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top before
     - top after
     - lane before
     - lane after
   * - lines
     - 99.08%
     - 100%
     - 97.03%
     - 100%
   * - branches
     - 97.97%
     - 99.19%
     - 95.16%
     - 100%
   * - mutants, all (bar 26 of 30)
     - 26 of 30
     - 27 of 30
     - 26 of 30
     - 29 of 30
   * - mutants, control (bar 14 of 20)
     - 15 of 20
     - 19 of 20
     - 9 of 20
     - 16 of 20
   * - simulation, all runs
     - 11.5 s
     - 16.7 s
     - 6.4 s
     - 12.7 s

The uncovered branches at the top are the idle arms of the BIST sequencer
and the clear sequencer, which their clock gates never clock while idle.

The landing check's function step now runs
``--only lock,design,bench,coverage,mutants`` on the top with 8 threads. It
took 221 s (bench 51 s, coverage 57 s and mutants 218 s, partly in
parallel) and gave ``SIGNOFF PARTIAL`` with every check passed.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run fails
   * - top
     - 23, ``u_lane2`` BIST clock gate enabled while idle
     - The lane's fail flag then clears after ``mbist_start`` falls, when the top no longer reads it.
   * - top
     - 25, ``u_lane0`` compare of ``ENTER`` in the state decode
     - No run shows a difference in fail bits, BIST length or tables. Not analysed further.
   * - top
     - 32, one memory's port-A compare in the master's BIST
     - The master's port-A fault stands in one table per run of the rotation, and this mutant drops another table's compare.
   * - top
     - 92, ``m0_valid`` not reset
     - During a reset every reader of the M0 stage is itself reset or gated, so the value goes nowhere.
   * - lane
     - 25, ``element_down`` inverted
     - The swapped element orders form another complete March C-, so no fault of the March C- model tells them apart.
   * - lane
     - 91, ``done`` not reset
     - Shows only when a reset lands in the few beats between a lane's ``mbist_done`` and the fall of ``mbist_start``, which the bench cannot aim at.
   * - lane
     - 93, ``us_valid_q`` not reset
     - Changes the lane's ``res_data`` once during a reset while its ``res_valid`` is low, and the top's port registers load only valid beats.
   * - lane
     - 105, ``!mbist_start`` lost from the lane's sample valid
     - The top closes its ports for the whole BIST, so ``smp_valid`` is already low whenever ``mbist_start`` is high.
   * - lane
     - 108, ``HOLD`` goes straight to ``RUN``
     - Every run is one beat shorter (5,651 beats against 5,652) and otherwise the same.

What stays open
---------------

The lane's own guards on ``smp_valid`` and ``us_valid_q`` are seen only at
the lane's ports, which the top never drives that way: it closes its ports
for the whole BIST, and its residual port registers load only valid beats.
A bench of the lane alone would reach them. The exact length of a BIST is
not given by the specification beyond the controllers' 5,638 beats, so a
run that is one beat shorter throughout passes. Gate-level simulation with
the new SRAM model was not run here.
