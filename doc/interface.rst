Regrowth canceller interface
============================

This document gives what is seen at the ports of ``rgc_top`` and
``rgc_lane`` and in the registers. The behaviour behind them is in the
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.324 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ds_valid``
     - in
     - 1
     - ``clk``
     - downstream beat valid
   * - ``ds_data``
     - in
     - 96
     - ``clk``
     - four downstream samples, lane k in bits 24k+23:24k, lane 0 earliest, I in the upper 12 bits
   * - ``us_valid``
     - in
     - 1
     - ``clk``
     - upstream beat valid
   * - ``us_data``
     - in
     - 96
     - ``clk``
     - four upstream samples, same order
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - residual beat valid
   * - ``res_data``
     - out
     - 112
     - ``clk``
     - four residuals, lane k in bits 28k+27:28k, I in the upper 14 bits
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 20 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``
     - in
     - 12
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - scan chain outputs

Data ports
~~~~~~~~~~

``ds_data`` and ``us_data`` are sampled on every rising ``clk`` edge and
taken only when their valid is 1. Gaps are allowed on either stream at any
time and the block never stalls. A beat with ``ds_valid`` low enters the
history as zero samples. ``res_valid`` of upstream beat b is that beat's
``us_valid``, four edges later, whatever ``ds_valid`` did. During ``rst_n``
and while ``STATUS.BIST_BUSY`` is 1 the valids are dropped.

Register port
-------------

The register port is a four-phase request/acknowledge interface on
``reg_clk``. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
raises ``reg_req``. It holds them until ``reg_ack`` rises, then lowers
``reg_req``, and waits until ``reg_ack`` falls before the next request. For a
read, ``reg_rdata`` is valid while ``reg_ack`` is 1.

The block registers the request level and, on its rise, loads the fields
into registers that load once a transfer and have no reset. The level
crosses into ``clk`` through a two-flop synchronizer, and the core takes the
held fields once it sees it. The acknowledge returns through a two-flop
synchronizer into ``reg_clk``, and the read data is loaded once, on its
rise, from a ``clk`` register that also has no reset. The ``reg_clk`` side
drops its request level as soon as it has caught the acknowledge, so a core
reset can repeat only an access that the host has not yet seen
acknowledged. It takes a new request only while the synchronized
acknowledge is low. A register access
takes about six ``reg_clk`` cycles from request to acknowledge. A table
access adds the master pipeline's few beats, and waits while a clear or BIST
runs.

Registers
~~~~~~~~~

Addresses are byte addresses. An address not listed reads 0 and ignores
writes, and is acknowledged. Bits that no field names read 0 and ignore
writes, except that the clamps of ``MU`` and ``ALIGN`` take the whole written
value.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ADAPT``, adaptation enable
   * - 0x04
     - ``CMD``
     - W
     - 0
     - bit 0 ``CLEAR``, bit 1 ``BIST``; writing 1 starts the operation; reads 0
   * - 0x08
     - ``STATUS``
     - R
     - 0
     - bit 0 ``CLEAR_BUSY``, bit 1 ``BIST_BUSY``, bit 2 ``BIST_DONE``, bits 7:3 ``BIST_FAIL`` for lane 0 to 3 and the master
   * - 0x0C
     - ``MU``
     - RW
     - 16
     - bits 4:0, the update's shift; the written 32-bit value is taken as unsigned and clamped, so a write below 8 stores 8 and one above 23 stores 23
   * - 0x10
     - ``ALIGN``
     - RW
     - 0
     - bits 3:0, alignment in samples; the written 32-bit value is taken as unsigned and clamped, so a write above 12 stores 12
   * - 0x14
     - ``TADDR``
     - RW
     - none
     - bit 9 tap, bits 8:0 bin; kept across both resets
   * - 0x18
     - ``TDATA``
     - RW
     - none
     - a write stores the value in table entry ``TADDR``; a read returns that entry; I in bits 31:16, Q in 15:0
   * - 0x1C
     - ``UPDATES``
     - R
     - 0
     - accepted LMS updates, 32 bits, wrapping
   * - 0x20
     - ``DROPS``
     - R
     - 0
     - dropped LMS updates, 32 bits, wrapping
   * - 0x24
     - ``ID``
     - R
     - 0x5247020N
     - N = ``TAPS``; bits 15:8 are the revision, 2 from release 1.6 on (0x5247010N before)
   * - 0x28
     - ``OVERRANGE``
     - R
     - 0
     - residual components at +8191 or -8192, counted on every valid ``res_`` beat, 32 bits, wrapping

With ``TAPS`` = 1, ``TADDR`` bit 9 reads 0 and table accesses go to tap 0.
``BIST_DONE`` and ``BIST_FAIL`` keep their values until the next ``CMD.BIST``
or ``rst_n``. ``CMD.BIST`` clears ``CTRL.ADAPT``.

``OVERRANGE`` counts the residual components that reach either end of the
14-bit range (``0x1FFF`` or ``0x2000``), up to eight on each beat with
``res_valid`` high. A read holds every beat that left ``res_data`` before
``reg_req`` rose and none that left it after ``reg_ack`` rose; the beats in
between may or may not be in it. Only ``rst_n`` clears it. The exact edges
are in the specification's section on the residual overrange count.

Each register access takes effect in the beat at which the core takes the
request. A change of ``CTRL``, ``MU`` or ``ALIGN`` applies from some beat
after that, which the host cannot choose, and no later than the upstream beat
sampled at the fourth ``clk`` edge after ``reg_ack`` rises. Change them while
traffic is invalid where the exact beat matters.

Reset in a transfer
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - phase of the transfer
     - outcome
   * - ``reg_rst_n``
     - request not yet seen by the core
     - the operation is performed once or not at all, never in part; no acknowledge
   * - ``reg_rst_n``
     - core has taken the request
     - the operation completes in the core; no acknowledge reaches the host
   * - ``reg_rst_n``
     - acknowledge high
     - ``reg_ack`` falls; the core ends the transfer when it sees the request fall
   * - ``reg_rst_n``
     - any, then a new request after release
     - accepted once the core has ended the previous transfer; it is never acknowledged with the previous transfer's data
   * - ``reg_rst_n``
     - request held high through the reset
     - taken as a new request after release; an access that the core had performed is performed again
   * - ``rst_n``
     - request held, not yet acknowledged
     - the request waits during reset and is performed after release; if the core had already performed it, it is performed again, which gives the same result for every register and table write
   * - ``rst_n``
     - acknowledge high or falling
     - the host sees the acknowledge that it has caught, with the held read data; the transfer ends normally
   * - both
     - any
     - as the later of the two releases; no transfer is half performed

A read of ``UPDATES``, ``DROPS``, ``OVERRANGE`` or ``STATUS`` that is
repeated across a core reset returns the value after the reset.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; reset from the top, asserted and released on a ``clk`` edge
   * - ``smp_valid``
     - in
     - 1
     - at least one of the two tap samples is valid
   * - ``smp_cur``, ``smp_prev``
     - in
     - 24, 24
     - x0 and x1, I in the upper 12 bits; zero when invalid
   * - ``smp_cur_bin``, ``smp_prev_bin``
     - in
     - 9, 9
     - bins of x0 and x1
   * - ``smp_cur_frac``, ``smp_prev_frac``
     - in
     - 7, 7
     - fractions of x0 and x1
   * - ``us_valid``, ``us_data``
     - in
     - 1, 24
     - upstream sample
   * - ``res_valid``, ``res_data``
     - out
     - 1, 28
     - residual, I in the upper 14 bits
   * - ``tw_en``, ``tw_addr``, ``tw_data``
     - in
     - 4, 32, 128
     - table write broadcast, table t = 2 x tap + parity (parity 0 even) in ``tw_en[t]``, ``tw_addr[8t+7:8t]``, ``tw_data[32t+31:32t]``
   * - ``mbist_start``
     - in
     - 1
     - BIST start level
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - BIST result, held while ``mbist_start`` is 1
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 2
     - test
   * - ``scan_out``
     - out
     - 2
     - test

Every lane port is registered at the lane edge, and every input is driven
from a flop in the top, so a boundary path is one flop-to-flop wire. The
lane's ``smp_`` inputs of beat d are registered at E3, its ``us_`` inputs at
E11, and its ``res_`` outputs change after E12. A lane writes port B on
the edge after its ``tw_`` input registers load, and a lane read of an entry on
the edge of its write returns the written value.

The lane takes no beat in reset or during BIST. At every edge that samples
``rst_n`` low or ``mbist_start`` high it ignores ``smp_valid`` and
``us_valid`` and loads ``res_valid`` low, so the residual of an upstream beat
taken on the edge before is dropped as well. This includes the last edge of a
reset, the one just before ``rst_n`` rises. ``res_valid`` is low while
``rst_n`` is low, and ``res_data`` keeps its value at every edge that samples
``rst_n`` low and at the first edge after them. The ``tw_`` inputs have no
reset, and a broadcast write sampled in reset is written.

``mbist_done`` is low from the first edge that samples ``mbist_start`` high
(edge T) until the controller has run, and rises after edge T + 5,639. A
completed run leaves every table entry at ``0xFFFFFFFF``, and an aborted one
leaves the tables undefined. Broadcast writes sampled while ``mbist_start``
and ``mbist_done`` are both 1 are written, so the tables can be loaded before
``mbist_start`` falls.
