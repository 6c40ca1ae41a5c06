top-r3: crossing bounds on their endpoints
==========================================

The trial constraints bounded every path from reg_clk to clk and back, and
every path from both reset ports, by 7.3 ns with no hold check. Those bounds
now name the registers that the register port's handshake actually crosses
into: the first stage of the request synchronizer, the clk registers that copy
the held request fields, the first stage of the acknowledge synchronizer and
reg_rdata's register. Each reset is bounded into the first flop of its own
reset synchronizer. Any other path between the clocks is timed on the clocks'
edges, so a new crossing shows as a failure instead of hiding under a bound.

In test mode the reset synchronizers are bypassed, so in shift mode both resets
also reach the reset pins directly. Those paths carry the same 7.3 ns bound
there, from the ports alone. The shift mode also needed port budgets of its
own for the sample and residual ports, which the locked limits give only for
the functional and BIST modes; the top's configuration adds them with the same
figures.

The layout flow times all modes at once, so it reads its own file,
rgc_top_flow.sdc, which leaves test_mode and scan_en free and drops only the
paths from those two static ports that the clocks' unrelated edges would time
meaninglessly (scan_en into reg_clk, test_mode into the reset pins). The first
version held test_mode at 0 in the flow; sign-off then found the bypass in
shift mode unrepaired (top-r6).

The early run on the placed DEF, with the lane's timing views:

::

  PASS  constrained  26 of 26 items passed, 23 s
        note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
  PASS  exceptions   3 of 3 items passed, 24 s
  PASS  sdc          33 of 33 items passed, 24 s
  figures: timed_endpoints=33708 exceptions=20 excepted_endpoints=2872 max_delays_ns=7.3
  SIGNOFF PARTIAL rgc_top (not signed off): 4 passed; not applicable: placement

.. list-table::
   :header-rows: 1

   * - item
     - trial constraints
     - top-r3
   * - register port bounds
     - clock to clock, both ways
     - four endpoint groups
   * - reset bounds
     - every path from both ports
     - into each reset synchronizer; in shift mode every path
   * - early sign-off
     - not run
     - PARTIAL, no failure

The excepted endpoints are mostly shift mode's reset pins. The first early run
failed on two points that were mended before this one: eight exceptions under
one block comment (each needs its own), and the shift-mode budgets. The lane
instances failed the derate check there only because the provisional views of
all three corners were one library; the lane's own views pass it.
