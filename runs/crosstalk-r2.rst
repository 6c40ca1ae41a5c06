crosstalk-r2: crosstalk timing and noise, the checks made sound and the layouts changed
=======================================================================================

Run crosstalk-r1 left the top and flat failing the crosstalk check with
every coupling at factor 2 for late arrivals and 0 for early ones. This run
adds three things to the check (doc/checks.rst, "Crosstalk timing") and
times release 2.1's layouts with them: switching windows, so that the
factors apply only where two nets can switch together, port budgets that
count from the reference register's nominal arrival, and a late and an
early crosstalk view of the lane for the top's own sessions. The layouts,
extractions and copies are release 2.1's (build folder of that release,
extraction of 15:29), on one thread per session and three sessions at a
time.

Windows
-------

The flat sessions wrote 100,794 nets' windows in each mode at each corner,
in 27 to 33 s a session. In ``func`` and ``bist`` 92,426 nets are clocked,
8,368 are held by case analysis (``scan_en``, ``test_mode`` and the ties,
most of them the SRAMs' tied pins in the lanes) and 8 are reached by a reset
port (``rst_n``, ``reg_rst_n`` and their buffers, which end at the
synchronizers' data pins). In ``shift`` the reset bypass reaches 13,506
nets. At the slow corner the median clocked window, with its slew on both
sides, spans 35% of the period (10% of windows 16% or less, 10% 63% or
more), at the fast corner 13%.

Coupling capacitance that keeps the factors after windows:

.. list-table::
   :header-rows: 1

   * - level
     - func and bist, slow
     - func and bist, fast
     - shift, slow
     - shift, fast
   * - lane
     - 87.8%
     - 88.0%
     - 88.4%
     - 88.3%
   * - top
     - 94.0%
     - 92.6%
     - 92.9%
     - 92.9%

10.0% of the lane's coupling and 5.2% of the top's lie beside a constant
net. The rest of what the windows remove is small, because neighbouring
nets are mostly bits of one bus or stages of one path and switch in the
same part of the cycle. The refined flat windows lay inside the windows
that made the copies in all six mode and corner pairs, the nearest edge
within 1 ps, which is the table's rounding. A first form of the test,
which also held each slew to its unrefined value, failed on 2 to 11 nets
whose refined slew was up to 8 ps larger, although their windows with the
slew stayed inside, so the test compares the windows as the copies use
them.

Port references
---------------

Each level, mode and corner first records its reference register's clock
arrival at factor 1. At the top the reference for ``clk`` is
``u_tables.u_delta.lower_i[1][7]``, flat ``u_lane3/bin_e3[15]`` (2.341 and
2.588 ns at the slow corner). On the top at the fast corner with both
factors at 1, the slack at ``ds_port_data[41]``, ``res_data[3]``,
``res_data[102]`` and ``reg_rdata[3]`` was the same to 0.1 ps with the
reference pin and with the recorded numbers, once the output delays took
the arrival on the same side as the inputs (the first try took the
opposite side and read 104 ps worse, the reference's early to late spread).

Lane views
----------

``make lane-xtalk-views`` wrote the four views in 27 s. At the slow corner
``res_data[0]``'s clock-to-output arc at the smallest load reads 2.027 ns
in the late view and 1.751 ns in the early one. In a trial on the top
with the unrefined copies, the earliest arrival through
``u_lane1/res_data[5]`` read 3.132 ns with both views, the same as with the
early view alone and 0.228 ns before the late view alone, and the latest
5.575 ns, the same as with the late view alone.

Results
-------

Worst slack in ns (failing endpoints) on release 2.1's layouts. The first
column is release 2.1's own figure (run crosstalk-r1, reference pin under
the coupling, nominal lane view), the second the check's unrefined pass
with the new port budgets and views, the third the refined pass, which the
check judges. ``bist`` reads as ``func`` everywhere.

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - release 2.1
     - unrefined
     - refined
   * - lane, func, setup slow
     - +0.235
     - +0.235
     - +0.268
   * - lane, func, hold slow
     - +0.051
     - +0.051
     - +0.062
   * - lane, func, setup fast
     - +2.387
     - +2.428
     - +2.434
   * - lane, func, hold fast
     - +0.015
     - +0.047
     - +0.051
   * - lane, shift, setup slow
     - +16.803
     - +16.902
     - +16.922
   * - top, func, setup slow
     - -0.414 (20)
     - -0.558 (23)
     - -0.532 (18)
   * - top, func, hold slow
     - -0.105 (3)
     - +0.069
     - +0.085
   * - top, func, setup fast
     - +2.513
     - +2.396
     - +2.398
   * - top, func, hold fast
     - +0.008
     - +0.052
     - +0.054
   * - top, shift, setup slow
     - +0.079
     - +0.503
     - +0.520
   * - flat, func, setup slow
     - -1.071 (28)
     - -1.071 (28)
     - -1.041 (23)
   * - flat, func, hold slow
     - -0.311 (173)
     - +0.032
     - +0.041
   * - flat, func, setup fast
     - +2.418
     - +2.288
     - +2.290
   * - flat, func, hold fast
     - -0.105 (111)
     - +0.016
     - +0.018
   * - flat, shift, setup slow
     - +0.160
     - +0.541
     - +0.561
   * - flat, shift, hold fast
     - -0.105 (111)
     - +0.016
     - +0.018

Setup at factor 3 where the windows overlap (recorded, not judged): lane
-0.653, top -2.239, flat -3.366 ns in ``func`` (unrefined -0.670, -2.347
and -3.411 ns).

Every hold now passes. The hold misses of release 2.1 were the reference
pin's own tree taken early against the port register's late, which the
nominal reference removes; the rest of the gain at the fast corner is the
same. The fast corner's setup lost about 0.1 ns at ``res_data``, whose
output delay now counts from the reference's nominal arrival in place of
its arrival at factor 2.

The windows gain 20 to 35 ps of setup and leave the top's and the flat
misses standing. The worst refined path at both levels is the table
broadcast from ``u_tables.g_table[0].u_table.tw_data[30]`` into lane 1,
through four repair buffers (``rebuffer3944`` and ``load_slew15595``,
``sg13g2_buf_1``, and ``rebuffer8794``, ``buf_2``, then ``rebuffer8795``,
``buf_1``) driving 0.22 to 0.37 pF with 1.12 to 1.85 ns a stage and edges of
1.2 to 2.0 ns::

   3     0.222    1.392    1.124    4.811 ^ rebuffer3944/X (sg13g2_buf_1)
   3     0.370    1.167    1.306    6.117 ^ rebuffer8794/X (sg13g2_buf_2)
   1     0.230    1.447    1.413    7.529 ^ load_slew15595/X (sg13g2_buf_1)
   2     0.316    1.971    1.850    9.379 ^ rebuffer8795/X (sg13g2_buf_1)
                  1.971    0.007    9.387 ^ u_lane1/tw_data[30] (rgc_lane)

At the top it ends at the late view's setup time at ``u_lane1/tw_data[30]``
(0.574 ns) with -0.532 ns; flat it runs on through the lane's input delay
cell (``sg13g2_dlygate4sd2_1``, 0.851 ns) into ``write_data_q[30]`` with
-1.041 ns. The other failing endpoints are the same at both levels: the
squarers into ``u_align.smp_cur_bin`` and ``smp_prev_bin`` (9 at the top),
``in_phase_square``, the master table's clock-gate enable ``u_gate_m0``
and ``m0_enable``, the delta products, and, flat, eight more
``write_data_q`` bits of lanes 0 to 2.

Top against flat
----------------

The top's own session, refined, in ``func``:

.. list-table::
   :header-rows: 1

   * - lane view at the top
     - setup slow
     - hold slow
     - hold fast
   * - nominal view for both sides
     - -0.390 (``u_gate_m0``)
     - +0.085
     - +0.054
   * - late and early crosstalk views
     - -0.532 (``u_lane1/tw_data[30]``)
     - +0.085
     - +0.054
   * - flat, for comparison
     - -1.041
     - +0.041
     - +0.018

On the paths that leave the lanes, where the view's clock-to-output arcs
count, the views bring the top to within 4 ps of flat. Worst slack in ns
through the lanes' output pins, refined, ``func``, all at the register of
``res_data[29]`` for hold and of ``u_tables.u_bist_seq.bist_fail[4]`` for
setup:

.. list-table::
   :header-rows: 1

   * - lane view at the top
     - hold slow
     - hold fast
     - setup slow
     - setup fast
   * - nominal view for both sides
     - +0.329
     - +0.109
     - +0.846
     - +4.934
   * - late and early crosstalk views
     - +0.208
     - +0.076
     - +0.588
     - +4.846
   * - flat, for comparison
     - +0.211
     - +0.072
     - +0.620
     - +4.861

With the nominal view the top's hold on these paths was 118 ps (slow) and
37 ps (fast) more optimistic than flat. With the crosstalk views it is 3 ps
below flat at the slow corner and 4 ps above at the fast one.

The crosstalk views move the top's setup by 0.142 ns onto the broadcast
into the lanes, which the nominal view had hidden, and leave its worst
hold where it was, since that is at top registers (``lane_us_data[0]`` at
the slow corner and ``u_tables.u_mbist.a_data[0]``'s scan input at the
fast one) that no lane arc drives. Flat, the worst hold is at
``ds_port_data[41]``, 44 ps (slow) and 36 ps (fast) below the top's
figure. Flat, the reference register is a lane register
(``u_lane3/bin_e3[15]``), whose tree the port register does not share
past the lane's clock pin.

Bad cases
---------

* Every flat window cut to its midpoint: 92,418 of 100,802 refined windows
  outside, FAIL as required.
* The lane nets' windows from the lane's own session: copies from them
  left 87.4% of the lane's coupling at the factors (87.8% with the flat
  windows), and the refined flat session on them read setup -1.037 ns
  (-1.041 ns) with 62,145 windows outside the ones that made its copies,
  the nearest edge 5.322 ns out at ``u_lane1/tw_data[30]``, FAIL as
  required.
* ``ds_port_data[41]``'s register clocked 1.5 ns late: top hold -1.293 ns
  there, FAIL as required.

Run times
---------

``make check-crosstalk CHECK_JOBS=3`` from the extraction on took 1,088 s
and gave the figures above again to the picosecond. Run in its parts
before, the unrefined pass (18 sessions on three jobs, a flat session
about 4 min with its windows) took 520 s, and the windowed copies, the 18
refined sessions and the containment test 470 s, so the two extractions
with their copies and the four lane views (27 s) take the remaining
100 s. The check ends in FAIL on the top's and the flat setup.
``make check-flat-timing``, which shares the session script, still passes
with release 2.1's figures, ``make check-crosstalk-unity`` passes with the
new port budgets (largest difference 1.0 ps), and ``make
check-crosstalk-bad`` passes, the check failing on the tenfold coupling and
refusing the grounded extraction as before.

Noise check
-----------

The cells' tables now hold every one of the 45 characterized points
(``make noise-cells``, 193 decks, 1,744 s on three jobs), and a second run
measures noise rejection curves: the largest tolerated height of a pulse
at 25, 50, 100, 200, 400 and 800 ps (``make noise-curves``, 125 decks,
2,984 s on three jobs, simulated at 1.08 and 1.32 V, -40 and 125 C in all
five sections, the other points filled from those less one step). The
smallest DC margin stays 0.364 of the supply (``sg13g2_nor4_1`` input D
quiet low at fs, 1.32 V, 125 C). Over the standard cells the curves lift
the margin by a median 0.203 at 50 ps and 0.038 at 200 ps; for 1,030 of
4,800 simulated 50 ps rows they sit below it, most for the cells of drive
4 to 16, because the pulse's 5 ps fall couples into the output of a
receiver that drives the lightest pin load. The worst margin and the worst
holding resistance of a cell fall at different points in all 872 margin
rows, which is what judging per point removes.

The check then judges each net at each point with that point's holding
resistance, margins and curves, gives each glitch its equivalent
rectangular width, takes the victim's resistance and the aggressor's edge
at the coupling node, and adds aggressors only where their windows overlap
(doc/checks.rst). Net levels over their margin or not judged, each step
added to the one before:

.. list-table::
   :header-rows: 1

   * - step
     - lane, release 2.1
     - top, release 2.1
     - lane, working build
     - top, working build
   * - release 2.1's bound (each quantity at its own worst point)
     - 2,141
     - 10,427
     - 2,170
     - 12,966
   * - per point
     - 1,285
     - 8,336
     - 1,285
     - 10,433
   * - curves
     - 2,364
     - 10,287
     - 2,679
     - 12,954
   * - coupling site
     - 2,291
     - 10,023
     - 2,614
     - 12,713
   * - windows
     - 2,155
     - 9,598
     - 2,460
     - 12,129

Judging per point removes 40% of the lane's misses and 20% of the top's.
The curves put most of them back, since their heights below the DC margin
at 25 to 100 ps are taken as measured. The windows remove little: the
fast corner's arrivals are about half the slow corner's, so a functional
window covers a median 62% of the period. What dominates is charge
sharing: the victims' time constants are far longer than the aggressors'
8 to 50 ps edges, so the peak tends to the coupling's share of the net's
capacitance, 47% in the lane and 61% at the top. On the working build the
check counts, for the 11,696 top net levels over, 10,377 that a holding
driver four times stronger would mend alone, 9,420 that spacing halving
their coupling would, 10,705 that a repeater halfway would, and 645 that
none of these would; the lane's 2,449 split 2,343, 2,193, 2,396 and 19.
By class on the working build, top logic 9,472, top long nets 2,036, top
ports 188, lane logic 2,355 and lane ports 94. The layout changes below
did not reduce the count: the transition repairs' 2,000 buffers add nets,
and the spacing rule reaches only the longest nets.

Design changes
--------------

Each build below changed what the paths of the one before showed. Lane and
top figures "under the check" in this table are the ECO stage's own timing
with the check's unrefined parasitics, which counts the port budgets from
the reference pin as the timer takes it (its early tree against the port
register's late one), so its port misses are larger than the check's.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - lane a
     - transition limit of 1.0 ns in both levels' constraints; the flow's
       repairs keep 40% of it in hand; the ECO stage repairs transitions
       against the check's late copies first; data nets over 400 um at
       twice the spacing on Metal2 to TopMetal1
     - lane nominal setup +0.727, hold +0.098 ns; under the check setup
       +0.358, hold +0.057/-0.003 ns (slow/fast), no pin over the limit
   * - top a
     - the same at the top (nets over 400 um)
     - 4,399 buffers from the transition repair at placement (2,608 in
       release 2.1); global route overflow 309 (8 in release 2.1), the
       tightest gcell at the east pair's strip 150% full; detailed routing
       reached 391,996 violations in its third pass and was stopped
   * - lane c, top b
     - the spacing rule on Metal3 to TopMetal1 only, top nets over 800 um
       (lane 284 nets, top 279 plus 7 on paths under 0.3 ns of slack)
     - top overflow 14, routed with no violation; lane under the check
       setup +0.345, hold +0.086/+0.033 ns, 17,424 cells (16,426 in
       release 2.1)
   * - top c
     - the ECO stage times the lanes by their crosstalk views (late and
       early)
     - top under the check before the ECO stage -0.932/-0.790 ns, after
       it -0.191/-0.191 ns (slow), hold -0.089 ns (fast); nominal
       +0.480/+0.136 ns
   * - top d
     - the top's clock tree from drive 4 to 16 only
     - before the ECO stage -0.730/-0.441 ns, hold -0.155 ns (fast);
       after it setup -0.822 ns (the LMS step from ``mu`` into the delta
       shifters), hold +0.086/+0.051 ns
   * - top e
     - setup margin of the flow's repairs 0.3 to 0.9 ns
     - nominal +0.690/+0.139 ns; under the check -0.008 ns (a port path),
       hold -0.395/-0.136 ns, all at the down-stream input registers and
       ``reg_write``
   * - top f
     - the lane's crosstalk views from the check's own script
     - under the ECO stage's timing setup +0.035 ns, hold -0.410/-0.151 ns
       at the same port registers; nominal +0.690/+0.139 ns

The working build (lane c, top f) under the check itself, worst slack in
ns with failing endpoints, ``func`` (``bist`` reads the same):

.. list-table::
   :header-rows: 1

   * - level, check
     - release 2.1, refined
     - unrefined
     - refined
   * - lane, setup slow
     - +0.268
     - +0.345
     - +0.351
   * - lane, hold slow / fast
     - +0.062 / +0.051
     - +0.100 / +0.050
     - +0.126 / +0.053
   * - top, setup slow
     - -0.532 (18)
     - +0.035
     - +0.106
   * - top, hold slow / fast
     - +0.085 / +0.054
     - -0.050 (4) / -0.037 (5)
     - -0.032 (1) / -0.029 (3)
   * - flat, setup slow
     - -1.041 (23)
     - +0.035
     - +0.106
   * - flat, hold slow / fast
     - +0.041 / +0.018
     - -0.237 (8) / -0.100 (7)
     - -0.219 (6) / -0.094 (5)

Every setup now passes, the broadcast into the lanes and the squarers
included: the transition limit took the weak repair buffers off the
broadcast, and the stronger clock tree and the larger setup margin gave
the LMS delta path its 1.2 ns. What misses is hold at the down-stream input
registers (``ds_port_data``), flat by 0.219 ns and at the top by 0.032
ns. Setup at factor 3 where the windows overlap: lane -0.635, top -1.568,
flat -1.747 ns. Under the check the port
register's clock arrives late at factor 2 while its budget counts from the
reference's nominal arrival, so the register needs about 0.45 ns more hold
than the nominal figure gives it. The ECO stage's repair cannot give it:
its own timing takes the reference pin at factor 0 for hold and factor 2
for setup, so at these registers it reads setup at 0 and hold at -0.4 ns
together and adds no delay. Timing the repair with the check's port
budgets needs one session a corner, since a port delay written as a number
is the same at every corner in one session; that was not done.

A hold margin at the down-stream inputs
---------------------------------------

Two more builds after the release gave the ``ds_`` inputs 0.3 ns of hold
beyond the specification's zero minimum delay in the flow's own
constraints (``set_input_delay -min -0.3``), so that the flow's hold repair
pads them before the ECO stage. Neither was kept.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - under the check, refined, slow (fast)
   * - top g
     - the margin in the flow's SDC, which synthesis also reads
     - hold +0.097 (+0.047) ns at the top and flat, every hold passing;
       setup -0.450 ns at the LMS delta path (``lower_delta_i[0][7]``, 31
       failing), since the netlist and the whole layout came out anew
   * - top h
     - the margin only in the constraints that the repairs after the clock
       tree read, so the netlist and placement stayed the release's
       (857 hold buffers from the repair after the tree)
     - hold +0.036 (+0.010) ns at the top and flat, every hold passing;
       setup -0.160 ns at the LMS delta path (``lower_delta_i[0][6]``, 2
       failing), which the ECO stage's three repairs did not recover

So the down-stream inputs can be given their hold in the flow, but the LMS
delta path, which has the least setup under the check (+0.106 ns in the
release), loses it to the layout's changes around the extra hold buffers.
Both need to hold together, which the release's layout does not give.

Not done
--------

* Hold at the down-stream input registers under the crosstalk check (flat
  -0.219 ns), for the reason above.
* The noise check: some 14,000 net levels over, dominated by charge
  sharing. The check's mending counts point at stronger holding drivers and
  spacing for most of them; no repair by the check's own report was made.
* The curves below their DC margin at 25 to 100 ps for the cells of drive 4
  to 16, which a fall bounded per receiver (its pin capacitance and the
  smallest holding resistance) would lift, were taken as measured.
