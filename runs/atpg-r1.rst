atpg-r1: stuck-at coverage of the scan chains
=============================================

The chains were known to shift, but no one had measured which stuck-at faults
their patterns find. This run generated stuck-at patterns for the final
netlist of each level in scan mode and measured the coverage with the
project's own fault simulator (``scripts/atpg``, ``make atpg``).

Netlists read
-------------

Both netlists are the final ones that the build folders held at 05:34, files
of 04:34 and 04:35, the same as in the hand-off folder. They were copied into
``build/atpg`` when the checkout stood at ab23e38, and the make targets that
wrote the figures below ran on those copies at 1f42977.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - sha256 (first 16)
   * - ``rgc_lane``
     - ``build/lane/views/rgc_lane.v``
     - 4ff2368c02c3a6d0
   * - ``rgc_top``
     - ``build/top/layout/results/ihp-sg13g2/rgc_top/base/6_final.v``
     - d9f8123c6cc1f84c

The cell functions come from the kit's slow Liberty, which is read at run time.
The SRAMs are black boxes at both levels, and at the top the four lanes are
black boxes too, with their chains taken from the lane netlist.

How the coverage is measured
----------------------------

The fault list has a stuck-at-0 and a stuck-at-1 fault on every pin of every
cell, with no collapsing. Tie, fill, decap, tap and antenna cells carry none.
The test is combinational. The flop outputs and the free inputs are set by
each pattern, and the captured flop values and the outputs are observed. The
tester holds ``test_mode`` at 1 and ``rst_n`` and ``reg_rst_n`` at 1, and
``scan_en`` is 0 in capture. A flop behind a clock gate captures only when
the gate's enable (``GATE`` or ``SCE``) is 1, or else keeps its value. A clock
pin stuck at either value stops the pulse. SRAM and lane outputs are unknown
(X) and their inputs are not observed. At the top both clocks pulse in the
same capture, so a flop whose capture depends on a flop of the other clock is
not observed, to avoid a race between the two trees.

The steps are:

1. faults that the constraints hold at their stuck value, or that reach no
   observed point, are classed from the netlist's structure;
2. random patterns, 64 to a word, until eight words in a row find nothing;
3. the chain test (``0011`` repeated through every chain, all flops starting
   unknown) is simulated cycle by cycle, 63 faults to a word, over the faults
   of the shift path;
4. every fault that is left gets a SAT check (python-sat, MiniSat, 20,000
   conflicts) on its cone, in the simulator's three-valued logic. A solution is
   a pattern, which is fault-simulated against all faults. No solution proves
   the fault untestable, and the same check with a constraint freed gives the
   reason;
5. the patterns are simulated again in reverse order and those that detect
   nothing new are dropped.

The pattern file is then applied again to a fresh read of the netlist
(``scripts/atpg/check.py``): the chains are traced anew and compared, and the
chain test and every pattern's outputs and scan-out values must match.

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - reason
     - ``rgc_lane``
     - ``rgc_top``
   * - detected
     - capture patterns
     - 95,224
     - 135,788
   * - detected
     - chain test
     - 5,289
     - 11,755
   * - untestable
     - tied logic
     - 2,007
     - 4,900
   * - untestable
     - SRAMs' shadow
     - 4,592
     - 5,128
   * - untestable
     - lanes' shadow
     -
     - 4,578
   * - untestable
     - test mode held
     - 0
     - 8
   * - untestable
     - redundant
     - 116
     - 138
   * - undetected
     - shift only, unknown start
     - 1,775
     - 3,060
   * - undetected
     - cross-domain capture masked
     -
     - 497
   * - undetected
     - aborted
     - 1
     - 0
   * - all faults
     -
     - 109,004
     - 165,852
   * - test coverage (detected / testable)
     -
     - **98.26%**
     - **97.65%**
   * - fault coverage (detected / all)
     -
     - 92.21%
     - 88.96%
   * - capture patterns
     -
     - 922
     - 1,653
   * - chain test
     -
     - 1,003 cycles
     - 1,376 cycles
   * - run time on 2 cores
     -
     - 51 s
     - 217 s

::

  rgc_lane stuck-at faults on cell pins: 109004
  test coverage 98.26% (detected 100513 of 102289 testable)
  patterns 922, chain test 1003 cycles, run time 50.7 s
  ATPG CHECK PASS: 922 patterns and the chain test on 2 chains match rgc_lane.v

  rgc_top stuck-at faults on cell pins: 165852
  test coverage 97.65% (detected 147543 of 151100 testable)
  patterns 1653, chain test 1376 cycles, run time 216.9 s
  ATPG CHECK PASS: 1653 patterns and the chain test on 12 chains match rgc_top.v

The chains traced here agree with the scan shift check: 993 and 994 flops in
the lane, and at the top chains 0 to 7 through the lanes with nothing of the
top's own on them, 1,366, 1,366 and 1,367 flops on ``clk`` and 82 on
``reg_clk``. The tied faults are mostly the flops' ``RESET_B`` stuck at 1
(1,987 in the lane), since the reset is held inactive. The test-mode faults
at the top are the functional inputs of the reset bypass muxes. Most of the
time is the chain test, which simulates the whole netlist for every cycle of
the shift.

Both levels are above the 95% aim, so no test point is proposed for coverage.

What limits the coverage
------------------------

The shift-only faults are the largest undetected group, mostly a flop's
``SCE`` stuck at 0 (1,281 in the lane) and 247 buffers of the shift path stuck
at 0.
Capture cannot excite them. In shift, the faulty flop takes its ``D`` input,
which in many flops holds the flop's own value, so it stays at its unknown
power-up value and the three-valued simulation cannot count the constant
that reaches ``scan_out``. A chain test that starts from a known state would
probably detect them. We leave them undetected rather than claim them.

The cross-domain group at the top (497) is testable with a capture that
pulses only one of the two clocks. Those patterns were not generated.

Of the untestable faults, the SRAMs' shadow is the logic that only feeds the
macros' address, data and enable pins, and it makes the fault coverage lower
than the test coverage (92.2% in the lane). A test-mode bypass from each SRAM's
write data to its read data, or an XOR tree from its inputs into one scan
flop, would make that logic observable. The lanes' shadow at the top is the
logic that feeds the lanes' inputs, and the lanes register every input at their
edge, so a pattern set generated on the top with the lane netlists in place
would test it.

Bad input
---------

``make atpg-bad`` builds a copy of the lane netlist in which the input pin of
one gate is tied to a constant. The fault is the capture-detected input-pin
fault that the patterns find last. The pattern check must fail on that copy,
and fail first at the pattern and the flop that the fault simulator gave for
that fault. It did::

  fault built in: _17948_/A1 stuck at 1, first detected by pattern 921 at g_tap[1].u_cmul.iq_e9[17]$_DFF_P_
  first mismatch pattern 921 chain 1 flop g_tap[1].u_cmul.iq_e9[20]$_DFF_P_ expected 0 got 1
  the pattern check failed on the built-in fault at pattern 921, g_tap[1].u_cmul.iq_e9[17]$_DFF_P_, as it must

Not checked
-----------

- The patterns have not been applied through the chains in the simulator with
  the kit's cell models. The pattern check uses the same evaluation as the
  fault simulator, so it shows that the file fits the netlist and that a real
  change in the netlist is found, but it is no independent check of the
  Liberty functions or of the clock-gate capture model.
- Transition (at-speed) faults, and any capture at the core clock rate.
- The SRAM arrays themselves, which the memory BIST covers, and bridging or
  open faults.
- Timing of the capture cycle in the shift mode's constraints, including the
  masked cross-domain paths.
- The SAT checks of the redundant faults were not repeated with another
  solver.
- The netlists of a rebuild after signoff-r3.

atpg-r2: the release netlists
-----------------------------

``make atpg`` ran again on the final netlists of release 1.0 (the clean
checkout of commit 31238b0), two cores:

.. list-table::
   :header-rows: 1

   * - class
     - rgc_lane
     - rgc_top
   * - faults on cell pins
     - 111,166
     - 178,314
   * - detected, capture patterns
     - 96,830
     - 144,761
   * - detected, chain test
     - 5,305
     - 12,263
   * - untestable: tied logic, SRAMs' shadow, lanes' shadow, test mode held, redundant
     - 2,031, 4,894, -, 0, 138
     - 5,528, 5,212, 6,692, 4, 181
   * - undetected: shift only, cross-domain capture, aborted
     - 1,968, -, 0
     - 3,165, 507, 1
   * - test coverage
     - 98.11% (102,135 of 104,103)
     - 97.71% (157,024 of 160,697)
   * - patterns, chain test
     - 913, 1,009 cycles
     - 1,694, 1,380 cycles
   * - run time
     - 61 s
     - 309 s

The pattern check passed at both levels. The patterns were not shifted
through the chains in the simulator with the kit's cell models.
