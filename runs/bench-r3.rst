bench-r3: the lane at its own ports, and the overrange counter through its wrap
==============================================================================

Run bench-r2 left lane mutants 93, 104 and 109 alive because no bench drove
the lane's ports apart from the top, and the README listed ``OVERRANGE``'s
wrap at 2^32 and the edge at which a count shows as untested. This run adds
a testbench for each. Neither the RTL nor the mutant draw changed.

The lane alone
--------------

``tb/rgc_lane_tb.sv`` has ``rgc_lane`` once as ``dut`` and drives only its
ports, as doc/interface.rst gives them. It checks every residual against
the reference model's tables and its ``estimate()`` (interpolation, complex
product, tap sum, rounding), with the bench's own pairing of the ``smp_``
beat taken at E3 and the ``us_`` beat eight edges later, the broadcast
writes that a read sees, and the valid rules in reset and BIST. It is the
lane's ``[[extra_bench]]`` in signoff/rgc_lane.toml and runs in CI
(``make bench-lane``, and the reset run in four states with ``make
bench-lane-xcheck``).

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - counts
   * - ``test=traffic``
     - traffic with table loads through ``tw_``, writes on the edge of their
       own read
     - 2,527 residuals checked, 788 clipped components, 820 writes on the
       edge of their read
   * - ``test=reset``
     - 27 resets with both valids high at every reset edge, writes in reset,
       an access on the first edge after release, random start state
     - 26 upstream beats on a last reset edge, 27 first-edge residuals, 257
       writes in reset
   * - ``test=bist``
     - BIST runs with both valids held high throughout, table loads while
       ``mbist_done`` is high, faults injected through the SRAM model
     - 4 completed runs (2 with faults, both detected), 1 aborted run, 24
       residuals of samples offered during BIST

Each run takes under 0.2 s of simulation after an 11 s build. The lane's
RTL already ignored both valids at every edge that samples ``rst_n`` low,
the last one included, so the lane's port text now states that, with
review row L1; row L2 covers the BIST rule and the tables' fill.

Scratch copies of the RTL, each with one mutant built in, failed as
follows: 93 in ``test=reset`` (``res_data`` changed in reset), 104 in
``test=bist`` (a residual mismatch at edge 5,985), 109 in ``test=bist``
(``res_valid`` 1 at edge 5,983), 91 in ``test=bist`` (``mbist_done`` high
on the first edge of a run), and a lane with its write forwarding taken out
in all three runs.

``signoff run signoff/rgc_lane.toml --only design,bench,coverage,mutants
-j 4`` with the new bench took 287 s and passed all four groups:

.. list-table::
   :header-rows: 1

   * - figure
     - with the lane bench
     - without it (what a release run counts)
   * - lines covered
     - 99.515% (205 of 206)
     - 99.5%
   * - branches covered
     - 98.387% (61 of 62)
     - 98.4%
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 16 of 20
   * - survivors
     - 26
     - 26, 91, 93, 104, 109

The one line and branch not reached is the ``default`` arm at
``rgc_mbist.sv:115``, which no state code reaches; the lane bench adds no
coverage to the top's bench. Mutant 26 (``element_down`` inverted) survives
for the reason run bench-r2 gives. Sign-off counts an extra bench for
coverage and mutants but not at a release, so a release run still lists
five lane survivors; both bars are met either way.

The bench does not write ``tw_`` during a BIST run, checks the BIST fill
only through the bins that full-scale samples read, drives random data on
the sample inputs while ``smp_valid`` is 0, and skips residuals while table
entries are still unknown (143 to 289 a run).

The overrange counter alone
---------------------------

``tb/rgc_overrange_tb.cpp`` drives ``rgc_overrange`` (with the clock gate
and the kit's cell models) at its ports through the simulator's Verilator
interface, and after every edge compares ``count`` with a reference that
counts a beat on ``res_data`` two edges after it leaves the port and clears
on ``rst_n``. The count starts from a random state, which the first reset
must clear.

.. list-table::
   :header-rows: 1

   * - run (``make test-overrange``)
     - stimulus
     - result
     - time, one thread
   * - ``eight``
     - eight ends a beat; the first lap stops at 0xFFFFFFF8 and an 8-edge
       reset in mid-traffic clears it, the second lap wraps at edge
       1,073,741,841 (0xFFFFFFF8 to 0)
     - pass, 1,073,745,936 edges, exactly one wrap
     - 41.1 s
   * - ``seven``
     - seven ends a beat and a near-end value in a rotating place; wraps at
       edge 613,566,766 (0xFFFFFFFC to 3)
     - pass, one wrap
     - 25 s
   * - ``random``
     - 4,000,000 beats of 0 to 8 hits, valid gaps, near-end values,
       ``scan_en``, and 1,363 resets of 8 to 16 edges
     - pass
     - 1.3 s
   * - ``random``, plain Verilator
     - the same
     - the same figures
     - 2 s

The whole target took 78 s with its builds. ``make test-overrange-bad``
(30 s) builds three copies by sed from the real module, and each must end
in ``BENCH FAIL``: a count one edge late (``BENCH FAIL test=random edge 2361
after the rising edge: count 0x00000000 (0), expected 0x00000008 (8)``),
one edge early (edge 2360, count 8 where 0 is due), and one that saturates
at 2^32-1 (``BENCH FAIL test=seven edge 613566766 ...: count 0xffffffff
(4294967295), expected 0x00000003 (3)``). Both targets run in CI.

The module has no read port, so the register file, the register port's
crossing and the edge at which a read samples the count are not in this
bench; the specification leaves that edge free within a read's window, and
the top's bench checks each read against the window. Resets are driven
just after rising edges, as the synchronizer delivers them; the run is
two-state and on RTL only.
