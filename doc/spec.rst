Regrowth canceller specification
================================

The regrowth canceller removes the distortion that a full-duplex cable
amplifier's downstream output regrows into its own upstream band. For every
downstream sample it looks up a complex gain in a table indexed by the
sample's squared magnitude, interpolates between two adjacent bins, applies
the gain to the sample, sums two delay taps and subtracts the sum from the
upstream receive sample. A sign-error LMS engine adapts the tables while
traffic runs.

The block is built in IHP SG13G2 as four hardened lane partitions
(``rgc_lane``, instances ``u_lane0`` to ``u_lane3``) and a top (``rgc_top``).
Ports and registers are listed in the interface document, and the floorplan,
clock and supply structure with their derived sizes in the floorplan
document. This document gives the behaviour.

Clocks, modes and rates
-----------------------

The sample rate is 8/3 of the 204.8 MHz DOCSIS reference, 546.13 Msps. Four
samples arrive per clock, so the core clock ``clk`` runs at 136.53 MHz
(7.324 ns). We call one ``clk`` cycle a beat. Every beat is a beat, whether or
not its inputs are valid: counters, history and the adaptation schedule all
advance on every clock.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 7.324 ns
     - core, in modes ``func`` and ``bist``
   * - ``reg_clk``
     - 20 ns
     - register port, asynchronous to ``clk``
   * - both
     - 40 ns
     - mode ``shift`` (scan shift at 25 MHz)

Setup uncertainty is 0.22 ns and hold uncertainty 50 ps. Timing closes at
the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold also
closes at the fast corner.

The parameter ``TAPS`` in ``rgc_pkg`` sets the delay taps per lane. It is 2,
and 1 is accepted. With ``TAPS`` = 1 everything that names tap 1 is absent.

Number formats
--------------

All numbers are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - packing
   * - downstream sample x, upstream sample u
     - 12-bit integer I and Q, range -2048 to 2047
     - I in bits 23:12, Q in 11:0
   * - table gain g
     - Q1.15 I and Q (value G/32768, range -1 to 1-2^-15)
     - I in bits 31:16, Q in 15:0
   * - residual r
     - 14-bit I and Q with two fraction bits (value R/4 in sample units)
     - I in bits 27:14, Q in 13:0

Magnitude, bin and fraction
---------------------------

For each downstream sample the top forms ``p = I*I + Q*Q`` (24 bits unsigned,
at most 2^23 for the sample (-2048, -2048)) and ``t = min(p >> 7, 65535)``.
The bin is ``i = t[15:7]`` (0 to 511) and the fraction is ``f = t[6:0]``
(0 to 127). Only the sample (-2048, -2048) saturates, to bin 511 and
fraction 127.

Sample pairing and alignment
----------------------------

Downstream beat ``d`` is the beat whose ``ds_data`` is sampled at rising
edge ``d``. Its lane k sample is downstream sample ``s = 4d + k``, so lane 0
is the earliest. The same numbering holds for upstream samples ``j = 4b + k``
of upstream beat ``b``. Beats are counted from the first edge at which the
ports accept data after reset (see Resets), which is beat 0. A downstream
sample of a beat with ``ds_valid`` low, or of a beat before beat 0, is taken
as zero and invalid.

The residual of upstream sample ``j`` is formed from the downstream samples

* tap 0: ``x0 = x[j - 36 - ALIGN]``
* tap 1: ``x1 = x[j - 37 - ALIGN]``

where ``ALIGN`` (0 to 12) is the register of that name. ``ALIGN`` counts
samples, not beats, because an echo path can end at any sample phase. The
fixed offset of 36 samples is nine beats: the upstream sample that meets
downstream beat ``d`` is sampled at the ``us_`` port nine beats later.

The residual of upstream beat ``b`` leaves on ``res_data`` after rising edge
``b + 4``, with ``res_valid`` equal to that beat's ``us_valid``. While
``res_valid`` is low, ``res_data`` holds its last value, and ``rst_n`` clears
it to zero. The latency from a downstream sample to its residual is therefore
``13 + ceil((ALIGN - k)/4)`` beats for lane k, at most
``13 + ceil(ALIGN/4)`` = 16 at ``ALIGN`` = 12.

Lane datapath
-------------

Each tap has a table of 512 gains ``g[0..511]``. Even bins are held in the
even SRAM (address ``i >> 1``) and odd bins in the odd SRAM (address
``i >> 1``), so bins i and i+1 always lie in different SRAMs. A lane reads
the even SRAM at ``((i + 1) >> 1) mod 256`` and the odd SRAM at ``i >> 1``.

For tap sample x with bin i and fraction f, per component (I and Q):

* ``lo = g[i]`` and ``hi = g[i + 1]``, except that for bin 511 ``hi = g[511]``,
  so the gain is flat above the last bin;
* ``gi = (lo * 128 + f * (hi - lo) + 64) >>> 7``, which always lies between
  lo and hi and so fits 16 bits;
* ``yI = giI * xI - giQ * xQ`` and ``yQ = giI * xQ + giQ * xI`` (exact, 29 bits).

The lane sums the taps exactly, ``s = y0 + y1`` (30 bits), and forms

* ``est = (s + 4096) >>> 13`` (rounding half up to units of a quarter sample),
* ``r = sat14(4 * u - est)`` per component, where ``sat14`` clamps to
  -8192..8191.

``>>>`` is an arithmetic shift, which rounds toward minus infinity. An
invalid tap sample is zero, so it adds nothing to the sum.

Tables and adaptation
---------------------

Five copies of each table are kept: a master copy in the top and one copy in
each lane. Every change is made in the master copy by a read-modify-write
pipeline and then broadcast to all four lanes, so the lanes only read their
copies and only the broadcast writes them.

LMS update
~~~~~~~~~~

The engine adapts on one sample per beat. The residual of upstream beat
``b`` trains lane ``k = b mod 4``, so every sample phase is trained. The
update of beat b is *eligible* when ``CTRL.ADAPT`` is 1, ``us_valid`` of beat
b was 1, and both tap samples of that residual (x0 and x1) are valid. An
eligible update is *accepted* unless a host operation or a clear step takes
the beat's slot, in which case it is *dropped*. The counters ``UPDATES`` and
``DROPS`` count accepted and dropped updates.

For an accepted update with residual r of lane k:

* ``sI = sgn(rI)``, ``sQ = sgn(rQ)`` with ``sgn(0) = 0``;
* for each tap t with sample x, bin i and fraction f,
  ``cI = sI*xI + sQ*xQ`` and ``cQ = sQ*xI - sI*xQ`` (this is
  csgn(r) times conj(x), at most 4096 in magnitude, 14 bits);
* the weight of bin i is ``128 - f`` and that of bin i+1 is ``f``; at bin 511
  the weight of bin 511 is 128 and no even entry is written;
* per entry and component, ``v = c * w`` (at most 2^19 in magnitude) and
  ``delta = (v + dither) >>> MU``;
* the entry becomes ``sat16(g + delta)`` per component (-32768..32767).

``MU`` is the register of that name, 8 to 23. The dither makes the shift
unbiased: a plain arithmetic shift rounds toward minus infinity and would
drive every entry down when the error signs balance. ``dither`` is the low
MU bits of a 32-bit LFSR, ``S[MU-1:0]``, the same value for every entry and
component of one update. The LFSR is a right-shifting Galois LFSR with mask
``0x80200003`` (x^32 + x^22 + x^2 + x + 1): each step computes
``S = (S >> 1) ^ (S[0] ? 0x80200003 : 0)``. It is reset to 1 by ``rst_n``
and steps once per accepted update, after that update has taken its dither.
The n-th accepted update after reset (n = 0, 1, ...) therefore uses the
state reached after n steps from 1.

Each accepted update makes exactly one read-modify-write in each of the
2 x ``TAPS`` master tables (bin i and bin i+1 lie in different tables),
except at bin 511, where the even table of that tap is not written.

Visibility
~~~~~~~~~~

The residual of upstream beat b is computed from tables that hold every
accepted update of upstream beats up to and including ``b - 16``, applied in
beat order, and none of a later beat. A host write or clear step that took
the slot of beat ``b'`` is likewise visible from the residual of beat
``b' + 16`` on. This is the rule that the reference model follows; the
pipeline below is how it comes about.

Residual overrange count
~~~~~~~~~~~~~~~~~~~~~~~~

The register ``OVERRANGE`` counts how often the residual clips. On every
edge at which ``res_valid`` is 1, it adds the number of residual components
on ``res_data`` (I and Q of each lane, eight a beat) whose value is +8191 or
-8192, the two ends of the 14-bit range. It wraps at 32 bits, as
``UPDATES`` does. A clipped residual is what the demodulator behind the
block sees when a table has drifted or the upstream front end overdrives,
so the host can watch this count without reading the residual stream.

The count of a beat becomes visible two edges after the beat leaves the
``res_`` port: a beat on ``res_data`` after edge ``e`` is counted from edge
``e + 2`` on. A register read that the core takes at edge ``t`` returns the
count as it stood before edge ``t + 1``, which holds every beat that left
the port at edge ``t - 2`` or earlier and none later. Seen from the host, a
read returns the count of every beat that left the port before ``reg_req``
rose and of no beat that left it after ``reg_ack`` rose. Which of the beats
in between it holds is free.

``rst_n`` clears the count to 0, and beats are counted again from the
first one that leaves the port after release. ``reg_rst_n``, ``CMD.CLEAR``
and ``CMD.BIST`` leave it as it is. While BIST runs, ``res_valid`` is low, so
nothing is counted. The count is added in release 1.6, whose ``ID`` reads
``0x5247020N`` (``0x5247010N`` up to release 1.5), so that software can
tell the two apart.

Master read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four master tables are handled in parallel, one slot per beat. Edges are
counted from R, the edge at which the residual of upstream beat b is
registered at the top's ``res_`` port registers (R = b + 4).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - R+1
     - M0
     - slot issue: operation and table addresses registered; csgn(r) x conj(x) and weights registered
   * - R+2
     - M1
     - master SRAMs sample the read addresses on port A; v = c x w registered
   * - R+3
     - M2
     - raw read data registered with no logic in front; beside it, a flag for a port-B write to the same address on the M1 edge and that write's data; delta registered
   * - R+4
     - M3
     - forwarding mux and saturating add (or host data, or zero for clear) registered
   * - R+5
     - M4
     - master port B writes the M3 register; the broadcast registers load the same enable, address and data
   * - R+6
     - lane
     - lane ``tw_`` input registers
   * - R+7
     - lane
     - lane port B writes

A write on port B is seen by a port A read sampled on a later edge. The SRAM
does not resolve a read and a write of one address on the same edge, so that
write is captured beside the raw read data at M2. The forwarding mux at M3
takes, newest first, the M3 register (the operation one slot older), the
broadcast register (two slots older), the captured same-edge write (three
slots older) and otherwise the raw read data. Every operation therefore adds
to the newest value, and an update is accepted every beat.

A host read takes a slot like any other operation and returns the forwarded
value at M3 without writing.

Lane collision forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane reads port A at edge E4 of its pipeline and takes broadcast writes on
port B. Where both address one entry on the same edge, the lane registers a
flag and the written data beside the raw read data at E5 and returns the
written data at E6. Every lane read thus sees every lane write up to and
including its own edge. Lane copies lag the master copy by two edges and
equal it once the broadcast drains.

Write side and core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The write side, from the M3 register through the broadcast registers to the
lanes' port-B input registers, enables included, has no reset. A write that
has reached M3 when ``rst_n`` asserts completes in all five copies, and no
SRAM write input changes between edges. Slots in M0 to M2 are discarded.
The tables keep their contents across ``rst_n``. After power-up they are
undefined until they are cleared or loaded.

Protocol model
~~~~~~~~~~~~~~

The master pipeline, the broadcast and the lane forwarding are model-checked
in Murphi (``make model``) at two entries, one table and two lane copies,
with LMS updates, host writes, reads and clear steps in any slot and a core
reset on any edge. An operation takes effect, in slot order, when it is
loaded into the M3 register, and a host read returns the forwarded value
there. On a reset edge the operation in M2 still loads into M3 and
completes, while those in M0 and M1 are dropped without effect, which is why
a host table operation is acknowledged only from M3 onward. The captured
same-edge write at M2 is compared against the broadcast register, which
holds exactly the write that landed on the M1 edge. Every lane copy equals
the master six edges after the last slot entered M0.

A reset of any length keeps the copies coherent, because the write side has
no reset. The write enables are unknown at power-up and become known on the
fourth reset edge at the pipeline, so the first reset must last at least
four edges there, which the minimum length of ``rst_n`` covers. Without the
M2 capture, two updates to one entry three slots apart lose the older one
(design review R3), and a reset of the write side leaves the lanes behind
the master (R4). The model leaves out the other three tables, the real
arithmetic, the clear sequencer's order, the register port and BIST.

Host table operations and clear
-------------------------------

The register port reaches the tables through ``TADDR`` and ``TDATA``.
``TADDR`` holds the tap (bit 9) and the bin (bits 8:0). A write of ``TDATA``
writes its value to that entry, and a read of ``TDATA`` returns the entry's
value. Each is one slot in the master pipeline, and the transfer is
acknowledged once the operation has reached M3. From there the write side has
no reset, so an acknowledged write is never lost to a core reset.
``TADDR`` has no reset, so a request held across a core reset repeats at its
intended entry.

``CMD.CLEAR`` writes zero to all 256 addresses of every master table, one
address per beat for 256 beats, and the broadcast carries the zeros to the
lanes. The clear takes the slots of 256 consecutive beats, the first before
``reg_ack`` rises. ``STATUS.CLEAR_BUSY`` is 1 from the command until the last
zero has been written in every lane. Updates that fall eligible during a clear
are dropped and counted.

Where requests meet on one table entry or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - LMS update and host write or read, same entry
     - applied one at a time in slot order; which slot the host operation takes is not known to the host; the update of that beat is dropped if eligible
   * - lane read and broadcast write, same entry, same edge
     - the read returns the written value
   * - table operation during a clear
     - waits until the clear ends, then proceeds
   * - ``CMD.CLEAR`` during a clear
     - the clear restarts at address 0
   * - table operation or ``CMD`` write during BIST
     - waits, unacknowledged, until BIST ends
   * - ``CMD.BIST`` during a clear
     - BIST starts after the clear ends
   * - ``CMD`` with ``CLEAR`` and ``BIST`` both 1
     - the clear runs, then BIST

Memory BIST
-----------

A March C- controller ``rgc_mbist`` in each lane tests its own SRAMs, and
one in the top tests the master copy. They drive the macros' own BIST ports
(``*_BIST_*``, ``*_BIST_EN``), so the functional SRAM paths carry no test
multiplexer. The sequence on port A of every SRAM of a group in parallel is
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), followed
by up(r0) on port B. The whole sequence runs twice, with the data
backgrounds 0x00000000 and 0xFFFFFFFF, which takes 5,639 beats. Any mismatch
sets the group's fail flag. Each memory's read data is compared beside it and
the result registered per port, and the fail flag takes those results a beat
later, which is why the run ends with a beat of its own after the last read.

Started with the master pipeline and the broadcast idle, a run keeps the data
ports closed for exactly 5,653 beats: the eight drain beats, the beat that
raises ``mbist_start``, the controllers' 5,639 beats, one beat of the lanes'
input register on ``mbist_start``, the beat on which the top sees all five
groups done and lowers ``mbist_start``, and three beats of return. With
``us_valid`` high throughout, ``res_valid`` is low for exactly these 5,653
beats. With slots in flight when ``CMD.BIST`` is taken, the ports stay closed
up to four beats longer.

``CMD.BIST`` starts a run. The top clears ``CTRL.ADAPT``, waits until any
clear has ended and the master pipeline and broadcast have drained (eight
beats without a slot), raises ``mbist_start`` to every lane and starts its
own controller. Each controller holds every MEN low for a beat before and
after each change of ``BIST_EN``, since the macro allows no access in those
cycles. A lane raises ``mbist_done`` when it has finished, with
``mbist_fail`` valid, and keeps them until ``mbist_start`` falls. When all
five groups are done the top records ``STATUS.BIST_DONE`` and one fail bit
for each group, lowers ``mbist_start`` and returns to functional mode.

``STATUS.BIST_BUSY`` is 1 from the command until the return. While it is 1
the ports drop ``ds_valid`` and ``us_valid``, so ``res_valid`` is low, and
table requests are held. A run that completes leaves every entry of every
table at 0xFFFFFFFF, the last write of the ones background, so the tables
must be cleared or loaded before adaptation resumes. Each macro's
functional and BIST clock pins share one ungated clock net. ``A_DLY`` and
``B_DLY`` are tied to 1 and the write masks to all ones.

A core reset during a run aborts it. ``BIST_EN`` then falls on the same edge
as the controller's accesses stop, which the macro's rule does not allow, so
the tables are undefined after an aborted run.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port's ``reg_clk``
side. Both are active low and may be asserted asynchronously. Each is
sampled by two flops of its own clock with no asynchronous clear, and their
output resets that domain, so inside the block a reset asserts and releases
on a clock edge, two or three edges after the pin. Nothing that feeds the M3
register or an SRAM port can then
change between edges when a reset arrives. In test mode the two flops are
bypassed.

If ``rst_n`` is sampled high at edge e and every edge after it, the ports
accept data from edge e + 2 on, and that edge is beat 0.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - port valids and ``res_data``, history, pipelines up to M2, registers except ``TADDR``, counters, LFSR, clear and BIST; the write side drains and the tables are kept
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port's ``reg_clk`` handshake and acknowledge; the core keeps cancelling

Eight ``clk`` cycles cover the two synchronizing flops, the three edges of
write-side drain and margin. Four ``reg_clk`` cycles (80 ns, about eleven
``clk`` cycles) are long enough for the core's request synchronizer to see
the request fall. Each reset acts on the flops of its own domain only, and
reaches the other domain only as the handshake level that it clears, which
crosses through the ordinary synchronizer. No port accepts a transfer while
the logic behind it is in reset: during ``rst_n`` the data ports drop their
valids and register requests wait unacknowledged, and during ``reg_rst_n``
``reg_req`` is ignored and ``reg_ack`` is low from the third ``reg_clk``
edge on (at once in test mode, where the synchronizer is bypassed). The outcome of each reset in
each phase of a register transfer is given in the interface document.

``reg_clk`` must run while ``reg_rst_n`` is low. At power-up ``reg_rst_n``
must fall no later than ``rst_n``, because until the register side is reset
the core may take a request with undefined fields. ``reg_clk`` may stop while
no transfer is in progress.

Test
----

All flops are scan flops (``sg13g2_sdfrbp_1``). Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``rgc_clock_gate`` with ``scan_en`` on
their test input. They gate the datapath on valid and the LMS, clear and
BIST logic when idle. There are twelve chains, ``scan_in[11:0]`` to
``scan_out[11:0]``: chains 2k and 2k+1 run through lane k, chains 8 to 10
through the top's ``clk`` domain and chain 11 through its ``reg_clk`` domain.
They are balanced within 10% where the domain allows, and no chain ends on a
synchronizer's first stage. The scan ports stand in the RTL. Chains are
swapped and stitched after placement by the layout scripts.

Stuck-at patterns for each level's final netlist in scan mode come from the
project's own fault simulator, with a SAT check of every fault that the
random patterns leave (``make atpg``). Every pin of every logic cell has a
stuck-at-0 and a stuck-at-1 fault. The SRAMs are black boxes, and at the top
the lanes are too, since each lane has its own patterns. The untestable faults
are mostly the SRAMs' and the lanes' shadows and the reset pins, which the
tester holds inactive. The largest undetected group is faults that only the
shift can excite, which a chain test from unknown flops does not show. The
figures are in the README and in the run record atpg-r1, whose run atpg-r2
on the release netlists gives 98.11% for the lane and 97.71% for the top.

Peak load
---------

The supply is sized for the peak load. The testbench's workload run drives
full traffic on every port with the LMS engine taking an update every beat,
and its ``+stimulus`` plusarg picks the downstream and upstream samples. By
default the downstream samples are Gaussian in I and Q at 420 LSB rms, with
2.5% of them full-scale samples at the corners and edges of the format, so
the complex magnitude is 722 LSB rms and 2,896 LSB at peak, a crest factor of
4.01 (12.1 dB). That is the highest crest factor that any traffic of the
format reaches at that rms, since no 12-bit sample exceeds the magnitude of
(-2048, -2048), and this default run gives the latency, throughput and
update figures.

The crest factor does not decide the power, though. What switches each beat
is the sample bits and the squarers, the bins, whose change reads other SRAM
words, the interpolation differences, the four master writes of each update
with their broadcast into sixteen lane tables, and the residual bits. The
``stress`` stimulus takes each of these to its most: the downstream bins are
swept at random phase, so every update writes all four tables and every
entry is read (crest factor 1.41 at 2,048 LSB rms), the upstream samples are
random at full scale, so the error signs are random, and ``MU`` takes its
smallest shift, so the steps are the largest. Sign-off's power and drop
analysis take that run over its window of full traffic, which leaves out the
start, the two table clears and the drain (``window_start_ns`` to
``window_end_ns``). Among the stimuli compared it draws the most:

.. list-table::
   :header-rows: 1

   * - stimulus
     - crest factor
     - top with four lanes, full-traffic window
   * - default (Gaussian, 722 LSB rms)
     - 4.01
     - 362.6 mW
   * - constant magnitude, same rms
     - 1.00
     - 353.7 mW
   * - full-scale corners every sample
     - 1.00
     - 250.8 mW
   * - bins swept
     - 1.41
     - 377.6 mW
   * - stress (bins swept, random full-scale upstream, smallest ``MU`` shift)
     - 1.41
     - 385.9 mW

These figures are from run bench-r2, on the layouts before the ECO stage.
Full-scale corners draw least, because every sample then falls in bin 511,
where the even tables are not written and the interpolation difference is
zero. Traffic whose sample bits all toggle every beat would raise the
datapath's switching, but it holds the magnitude, and so the bins and the
SRAM addresses, nearly fixed, and the SRAMs draw two thirds of the power.
Tables loaded with random words, which would raise the toggles of the read
data and of the broadcast, were not tried; the adaptation overwrites such
tables within the run.

At 1.25 times that peak power, the static IR drop of each rail stays within
2% of the 1.2 V supply. The levels' drops add, so the limit is shared out
between them at peak power: the top may drop 1.2% from its supply taps to
the lane pins, and a lane 0.3% from its pins to its cells. Together that is
1.5% at peak and 1.875% at 1.25 times peak. The floorplan document derives
the split and the grid that meets it.

Pipeline
--------

Edges are counted from E0, the edge that samples ``ds_data`` of beat d. The
upstream sample of beat b = d + 9 is sampled at E9.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - work
   * - E0
     - top
     - ``ds_`` port registers
   * - E1
     - top
     - I^2 and Q^2 of each sample
   * - E2
     - top
     - sum, saturation, bin and fraction; selection of each lane's x0 and x1 from the current beat and four beats of history; output registers toward the lanes; LMS context enters its delay line
   * - E3
     - lane
     - ``smp_`` input registers; SRAM addresses formed
   * - E4
     - lane
     - SRAMs sample the read addresses
   * - E5
     - lane
     - raw read data, collision flags and colliding write data registered
   * - E6
     - lane
     - collision mux, lo/hi ordering, hi - lo
   * - E7, E8
     - lane
     - interpolated gain
   * - E9
     - top
     - ``us_`` port registers
   * - E9, E10
     - lane
     - complex multiply
   * - E10
     - top
     - ``us_`` output registers toward the lanes
   * - E11
     - lane
     - tap sum and rounding; ``us_`` input registers
   * - E12
     - lane
     - subtraction, saturation, ``res_`` registers
   * - E13
     - top
     - ``res_`` port registers (edge b + 4)

SRAM clock-to-output at the slow corner is 5.25 to 5.5 ns of the 7.324 ns
period, so the read data goes straight into flops at the SRAM pins.

Derived sizes
-------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - SRAMs
     - 2 x ``TAPS`` per lane and in the master, 20 with ``TAPS`` = 2
   * - broadcast
     - 4 x (8-bit address + 32-bit data) + 4 enables
   * - LMS context delay
     - 11 beats (E2 to E13) of one sample's x0, x1, bins, fractions and valids, 82 bits
   * - update loop
     - 16 beats from an upstream beat to the first residual that sees its update
