atpg-sim-r1: stuck-at patterns shifted through the chains in the simulator
==========================================================================

Until this run the stuck-at patterns had been checked only by the fault
simulator that made them (``scripts/atpg/check.py``), which evaluates the
cells from their Liberty functions. Here every pattern was loaded through the
scan chains of the final netlist in the simulator, with the kit's own Verilog
cell models, captured, and compared the outputs and the unloaded chains with
the pattern file. Both levels passed with no mismatch, and both bad cases
failed where they must.

What was run
------------

``make atpg-sim`` copies each level's pattern file and netlist from
``build/atpg`` into ``build/atpg_sim``. ``scripts/atpg_apply.py`` checks the
netlist's sha256 against the pattern file's header and checks that every port
bit of the design is a free input, a held input, a clock or an output of the
file. It then writes the stimulus as ``$readmemb`` files and two headers,
one with the sizes and one with the design's ports. ``tb/rgc_atpg_tb.sv``
applies them.

.. list-table::
   :header-rows: 1

   * - level
     - netlist (sha256, first 16)
     - patterns
     - chains (cells)
     - pattern file written at
   * - ``rgc_lane``
     - ``2d9db892e28c608e``, release 1.0's lane netlist
     - 913
     - 999, 1,000
     - 3977d31
   * - ``rgc_top``
     - ``603e594ec33232a2``, the final netlist of 07:33
     - 1,708
     - 4 x (999, 1,000), 1,370, 1,370, 1,371, 82
     - 3977d31

The runs in the table below ran at commit be9360f, apart from the first
run times (11 s and 90 s), which were taken at 6136581 with the same
stimulus and the same protocol. The simulator is the four-state one
listed in ``tools/README.rst``, called from ``tools/atpg_sim.mk`` with four
threads, pinned to four cores, without delays and with specify blocks off.
The cells are the kit's ``sg13g2_stdcell.v`` and ``sg13g2_udp.v`` with
``FUNCTIONAL`` defined, so the flops are the kit's UDPs and the clock gate is
the kit's ``sg13g2_slgcp_1`` latch. Every flop starts unknown. At the top the
four lanes are the lane netlist that the top's patterns were made with.

The table SRAMs are a stand-in at the end of the testbench. The pattern
generator takes their outputs as unknown, so the stand-in draws a fresh
random word for each read port at every capture, and no expected value may
depend on it. With ``+sram_unknown`` it drives X instead.

Test protocol
-------------

The protocol follows ``scripts/atpg/atpg.py`` and ``model.py``:

1. chain test first: the ``0011`` sequence into every chain from unknown
   flops, ``scan_out`` compared before each clock. Only the bits after a
   chain's length are known, 19 in the lane and 1,327 at the top, all on
   chains 8 to 11, since the generator takes the lanes on chains 0 to 7 as
   black boxes;
2. load: ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` and ``reg_rst_n`` 1, and
   every other free input 0, which is what the generator's shift frame holds.
   All chains shift in parallel for the longest chain's length, and a shorter
   chain takes its padding first. Character t of a ``load`` line goes in
   before shift clock t;
3. capture frame: ``scan_en`` 0, the pattern's ``pi`` applied (``scan_in``
   included), new SRAM words, then ``po`` compared 10 ns later with the
   clock low;
4. one capture clock, ``clk`` and ``reg_clk`` on the same tester edge;
5. unload: ``scan_en`` 1, and character t of an ``unload`` line is compared
   with ``scan_out`` before shift clock t, so character 0 is the flop next to
   ``scan_out`` as captured. The unload of each pattern overlaps the load of
   the next, and a final load of zeros unloads the last pattern.

The shift clock has a 40 ns period (25 MHz). An expected X is not compared,
and an unknown or floating value where 0 or 1 is expected is a mismatch.

Three points are not stated by the pattern file and were read from the
generator. The generator evaluates the capture frame with every clock held at
1, so ``po`` is sampled before the capture edge. The bench samples it with the
clock low, which differs only for an output that depends on the clock
itself, and no ``po`` mismatch showed. The file says nothing of the free inputs during shift, and the bench holds them
at 0 as the generator's chain test does. Shorter chains take their padding
first in each load, which the file leaves open.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - ``rgc_lane``
     - ``rgc_top``
   * - bits compared (outputs and unload, chain test included)
     - 1,679,619
     - 6,835,823
   * - expected bits that are X
     - 9.6%
     - 67.6% (all of chains 0 to 7, which hold only the lanes' flops)
   * - mismatches, random SRAM words
     - 0
     - 0
   * - mismatches, SRAM outputs X (``+sram_unknown``)
     - 0
     - 0
   * - run time, four threads, compile included
     - 11 s (32 s under a load of 9)
     - 90 s (142 s under a load of 9)
   * - run time with ``+sram_unknown``
     - 38 s
     - 181 s

::

  rgc_lane: 913 patterns, 2 chains of 999/1000 cells, 273 inputs, 33 outputs, 1679600 expected bits, netlist sha256 2d9db892e28c608e
  chain test: 1009 cycles, 0 mismatches
  ATPG SIM PASS: 913 patterns and the chain test on 2 chains of rgc_lane, 1679619 bits compared
  rgc_top: 1708 patterns, 12 chains of 999/1000/999/1000/999/1000/999/1000/1370/1370/1371/82 cells, 248 inputs, 158 outputs, 6834496 expected bits, netlist sha256 603e594ec33232a2
  chain test: 1380 cycles, 0 mismatches
  ATPG SIM PASS: 1708 patterns and the chain test on 12 chains of rgc_top, 6835823 bits compared

The kit's models and the generator's Liberty functions agree on every
compared bit. The run with the SRAM outputs at X also passed, so on these
patterns the kit's UDPs and gate primitives spread X no further than the
generator's three-valued logic does. The flops are UDPs without delays, so a
clock that passes more buffers than another's could race its data. Such a
race would have shown as a shift or capture mismatch, and none showed.

Bad cases
---------

``make atpg-sim-bad`` runs two bad cases on the lane. Each passes only if the
testbench fails at the expected place.

The first builds a stuck-at fault into a copy of the netlist with
``scripts/atpg/inject.py``. That is the capture-detected input-pin fault that
the patterns find last. The run must fail first at the pattern and
observation that the fault simulator gave for it::

  fault built in: _15884_/A2 stuck at 0, first detected by pattern 909 at g_tap[0].u_cmul.iq_e9[17]$_DFF_P_
  MISMATCH pattern 909 chain 1 cell g_tap[0].u_cmul.iq_e9[17]$_DFF_P_ expected 0 got 1
  MISMATCH pattern 909 chain 1 cell g_tap[0].u_cmul.iq_e9[18]$_DFF_P_ expected 0 got 1
  MISMATCH pattern 912 chain 1 cell g_tap[0].u_cmul.iq_e9[17]$_DFF_P_ expected 0 got 1
  MISMATCH pattern 912 chain 1 cell g_tap[0].u_cmul.iq_e9[18]$_DFF_P_ expected 0 got 1
  ATPG SIM FAIL: 4 mismatches in 2 patterns of rgc_lane, first at pattern 909
  the simulation failed on the built-in fault at pattern 909, g_tap[0].u_cmul.iq_e9[17]$_DFF_P_, as it must

The second inverts the first known expected unload bit of pattern 456 on
chain 1 (``ATPG_SIM_FLIP``), and must fail there alone::

  inverted expected bit: pattern 456 chain 1 cell sample_e6[10]$_DFF_P_ expected 1
  MISMATCH pattern 456 chain 1 cell sample_e6[10]$_DFF_P_ expected 1 got 0
  ATPG SIM FAIL: 1 mismatches in 1 patterns of rgc_lane, first at pattern 456
  the simulation failed on the inverted bit at pattern 456, chain 1, sample_e6[10]$_DFF_P_, as it must

The same kind of fault was also built into a copy of the top's netlist once,
by hand and outside make. It failed first at the fault simulator's pattern and
flop (153 s)::

  fault built in: _14618_/A1 stuck at 0, first detected by pattern 1704 at u_tables.g_table[3].u_table.captured[0]$_DFF_P_
  ATPG SIM FAIL: 11 mismatches in 1 patterns of rgc_top, first at pattern 1704

The top's current netlist
-------------------------

The top's patterns above were made for an earlier build of the top. The top's
final netlist of 13:09 (``d74945db``, a trial grid of run grid-r1) and the
release lane netlist were therefore copied into ``build/atpg_sim/current``,
their patterns made there with the project's generator
(``scripts/atpg/atpg.py`` at 702cb25, four threads, the same options as
``make atpg-top``, 152 s), and simulated with ``make atpg-sim-top ATPG_SIM_PATTERNS=build/atpg_sim/current
ATPG_SIM_BUILD=build/atpg_sim/current_sim`` (116 s)::

  rgc_top stuck-at faults on cell pins: 173388
  test coverage 97.65% (detected 152187 of 155854 testable)
  patterns 1695, chain test 1380 cycles, run time 152.5 s
  rgc_top: 1695 patterns, 12 chains of 999/1000/999/1000/999/1000/999/1000/1370/1370/1371/82 cells, 248 inputs, 158 outputs, 6786470 expected bits, netlist sha256 d74945db94a057ab
  chain test: 1380 cycles, 0 mismatches
  ATPG SIM PASS: 1695 patterns and the chain test on 12 chains of rgc_top, 6787797 bits compared

These patterns were not written into ``build/atpg``, so ``make atpg-sim-top``
still reads the older ones until ``make atpg-top`` runs again.

The release netlists
--------------------

Release 1.1's netlists are release 1.0's (the same sha256), and the patterns
of run atpg-r2 were made for them in the release build. Both levels passed
with ``make atpg-sim ATPG_SIM_PATTERNS=<release build>/atpg
ATPG_SIM_BUILD=build/atpg_sim_rel`` at commit 56bf2ec::

  rgc_lane: 913 patterns, netlist sha256 2d9db892e28c608e
  ATPG SIM PASS: 913 patterns and the chain test on 2 chains of rgc_lane, 1679619 bits compared
  rgc_top: 1694 patterns, netlist sha256 79ea7bcaa13bfa69
  ATPG SIM PASS: 1694 patterns and the chain test on 12 chains of rgc_top, 6780854 bits compared

The lane took 26 s and the top 138 s, beside the release sign-off runs.

Not checked
-----------

- ``make atpg-sim`` reads whatever patterns ``build/atpg`` holds, and those
  follow the last ``make atpg``, not the layout.
- The SRAMs are a stand-in, not the kit's SRAM model. Their arrays and the
  logic in their shadow are untested here, as in the coverage figures.
- The runs have no delays, so they check the logic of shift and capture but
  not their timing. Setup and hold in the shift mode are sign-off's.
- The chain test compares only the few bits that are known from unknown
  flops. It shows that each chain's length and polarity are right, not that
  every flop holds both values.
- At the top, the lanes' flops are loaded but never compared, since the
  top's patterns take the lanes as black boxes. The lanes' own patterns
  cover them.
- The top's bad case was run once by hand and is not a make target. Both
  make bad cases are on the lane.
- The cross-domain captures at the top, which the generator masks, are
  pulsed together here on one tester edge. Their results are X in the file
  and are not compared.
