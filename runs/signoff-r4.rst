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

signoff-r5 (commit 7562fc8)
---------------------------

The lane passed again. The top failed sign-off's ``ir`` on one item, and the
grid check on one cell-pin segment:

::

  fail drop/VDD: 0.91692 % (at most 0.9), 11 mV at lane_input_buffer10334 (1866.31, 881.017)
  FAIL rgc_top VDD: Metal1 cell pins at 100.3% of its derated limit

The lane input buffers had moved the hub's densest cells, and the drop next
to the lanes' port groups rose from 0.888% to 0.917% at the peak load. The
TopMetal2 straps went from 30 to 33 um (commit 31238b0, layout top-r20), which
gave 0.881%. The cell-pin figure stands in signoff/pending. The release
record, runs/release-1.0.rst, covers the build of that commit.
