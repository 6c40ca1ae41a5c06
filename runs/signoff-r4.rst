signoff-r4 and signoff-r5: clean builds with the ECO stage and the peak load
=============================================================================

Both runs are ``make signoff SIGNOFF_ARGS=--record`` from a clean build: the
lane and the top to GDS, the ECO stage, views and hand-off, then sign-off of
the lane and of the top, then the project's own checks.

signoff-r4 (commit 3977d31 with the peak load of ef39910)
---------------------------------------------------------

The lane passed. The top failed two items:

::

  FAIL  antenna  net9218 on Metal3 at u_lane1/tw_addr[8] (ratio 208.17, at most 200.00)
  FAIL clknet_0_clk: 1 segments, 0.960 um in all, under twice the minimum width,
       such as Metal2 0.200 um wide and 0.960 um long at (20.060, 868.460), tapered at a pin

The antenna fault was in the flow's layout, not the ECO's: repair had driven
``tw_addr[10]`` and ``tw_addr[26]`` of two lanes from one buffer, and sign-off
counts the 400 um of Metal3 between the two lanes' pins against each lane
pin's gate, with no credit for the diodes beside the pins. The layout tool's
own antenna check, which the flow's repair uses, passed the same nets. The
trunk fault came from the ECO: at the top its reroute wrote five of the eight
trunk nets anew, and the trunk script left one pin's entry at the default
width.

Fixes (commit d68cb34, layouts top-r17 to top-r19): each lane pin on a net
shared by two lanes or more gets a buffer beside it (549 pins), a second
antenna repair after global routing aims 30% under the ratio, the ECO moves a
lane pin's diode onto the pin's new net, and the flow repairs hold to 0.15 ns
so that the ECO has less to do at the top. On top-r19 sign-off's antenna,
routing and slack groups and the trunk check passed.

signoff-r5
----------

See the release record, runs/release-1.0.rst, whose clean-checkout run gave
the same layouts.
