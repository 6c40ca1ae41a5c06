run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
lane-r1,rgc_lane,sign-off,0.646,0,0.067,11,0,271311,15728,stopped in drc; overflow on 10 gcell edges; structure failed on scan_out drivers; bench not yet passing
lane-r2,rgc_lane,sign-off,0.256,0,0.041,472,0,269818,15684,overflow on 326 gcell edges; TopMetal1 straps at 39 um; drop 0.039%
lane-p78,rgc_lane,sign-off,0.595,0,0.073,5,,270736,15785,power ir and slack only; overflow on 5 gcell edges; straps at 78 um; drop 0.090%
lane-r3,rgc_lane,sign-off,0.595,0,0.073,5,0,270736,15785,recorded; overflow on 5 gcell edges; failed only coverage and mutants
lane-r4,rgc_lane,sign-off,0.595,0,0.073,5,0,270736,15785,overflow on 5 gcell edges; lane-r3's layout on the hand-off GDS; SIGNOFF OPEN with coverage and mutants pending
top-r1,rgc_top,floorplan,,,,,,439310,20635,band 502.12 um high; 52.0% at the start with the four master SRAMs
top-r5,rgc_top,global route,,,,3149,0,,,usual reserves; overflow on 2173 gcell edges; Metal2 65% and Metal3 50% reserved for the router too
top-r6,rgc_top,final,0.021,0,0.062,0,0,465684,22744,first routed top; flow figures; sign-off then failed antenna (71 nets) and slack (-0.047 ns setup; -1.076 ns shift recovery)
top-r6,rgc_top,final,0.459,0,0.047,0,0,474945,23963,lane input diodes; flow SDC times the reset bypass; 0.1 ns setup margin; all 4181 flops scanned
top-r7,rgc_top,place,-1.684,-142.451,-0.289,,,444762,21034,ideal clocks before the tree
top-r7,rgc_top,cts,0.547,0,0.100,,,463850,22431,after repair in the trunk script
top-r7,rgc_top,global route,0.557,0,0.100,0,,472072,23804,
top-r7,rgc_top,final,0.486,0,0.042,0,0,472181,23824,flow figures; TopMetal2 straps 20 um; signals up to TopMetal1
top-r7,rgc_top,sign-off,0.033,0,0.027,0,0,472181,23824,SIGNOFF FAIL on record alone with levels open; drop 0.821% VDD and 0.625% VSS
top-r8,rgc_top,sign-off,0.051,0,0.033,,,,,taper fix on a lane without setup margin; slack and antenna only; min_period at u_lane0/clk -0.026 ns; antenna ratio 207.9 at u_lane2/tw_addr[25]
top-r8,rgc_top,sign-off,0.278,0,0.022,,,,,lane with 0.5 ns setup margin; slack and antenna only; trunk check PASS
signoff-r1,rgc_lane,sign-off,0.862,0,0.063,6,0,274526,16177,make signoff from a clean build; SIGNOFF PASS; recorded; overflow on 6 gcell edges; drop 0.069%
signoff-r1,rgc_top,sign-off,0.278,0,0.022,1,0,474892,24237,make signoff from a clean build; SIGNOFF PASS; recorded; trunk PASS; drop 0.809% VDD and 0.630% VSS
signoff-r2,rgc_lane,sign-off,0.862,0,0.063,6,0,274526,16177,make signoff with the port register columns fenced; lane unchanged from signoff-r1; SIGNOFF PASS
signoff-r2,rgc_top,sign-off,0.258,0,0.066,1,0,477652,23964,port registers fenced into their columns; SIGNOFF PASS; own checks failed: flat shift setup -0.034 ns and a Metal1 rail at 112.3% of the derated limit; fence taken out
signoff-r3,rgc_lane,sign-off,0.862,0,0.063,6,0,274526,16177,make signoff after the fence was taken out; same layout and figures as signoff-r1; SIGNOFF PASS; recorded
signoff-r3,rgc_top,sign-off,0.278,0,0.022,1,0,474892,24237,make signoff after the fence was taken out; same layout and figures as signoff-r1; SIGNOFF PASS; all own checks pass; recorded
lane-r4,rgc_lane,sign-off,0.778,0,0.052,,0,,,BIST compare registered beside each memory; timing group only; the BIST compare has left the worst paths
top-r10,rgc_top,route,0.075,0,0.015,6,0,,,BIST change and reset bound into the lane pins; timing group; flat shift setup +0.935 ns; lane power left out of IR (lane not yet signed off)
top-r11,rgc_top,route,-0.272,-0.272,0.069,,0,,,0.3 ns of setup in hand; master BIST compare -0.272 ns at sign-off against more than +0.25 ns in the flow
lane-r5,rgc_lane,sign-off,0.833,0,0.044,,0,279467,16450,corner wire estimates; whole sign-off run; all checks pass but record (new bench figures)
top-r12,rgc_top,route,0.446,0,0.028,,0,,,corner wire estimates; one feed strap between straps with TopMetal1 bars; worst Metal1 rail 64.1% VDD and 76.2% VSS
top-r13,rgc_top,route,0.523,0,0.050,1,473,,,feeds every 20 um in the hub and Metal5 ties; 2 um feeds broke MINIMUMCUT on TopVia1 (473 router markers)
top-r14,rgc_top,route,0.307,0,0.065,1,0,,,2.4 um feeds 4 um clear of other straps; worst Metal1 rail 55.2% VDD and 64.0% VSS; 76.3% VSS on a second placement at density 0.72
top-r15,rgc_top,sign-off,0.409,0,0.103,,0,,,lane ECO at a 0.09 ns trigger (181 buffers) and top ECO (112); flat hold +0.106 ns; layout of the first extra-rule and strict antenna runs of the top (not final)
top-r16,rgc_top,sign-off,0.409,0,0.103,,0,,,peak load at the stress stimulus over the full-traffic window (389.4 mW); TopMetal2 straps 30 um; top drop 0.888% VDD
signoff-r4,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,make signoff --record with the ECO stage; SIGNOFF PASS; 68.1 mW at the peak load
signoff-r4,rgc_top,sign-off,0.409,0,0.103,,0,485613,25077,make signoff --record; SIGNOFF FAIL on antenna (u_lane1/tw_addr[8] 208 against 200); trunk check failed on one pin taper after the ECO
top-r19,rgc_top,route,0.383,0,0.096,,0,,,lane inputs on shared nets buffered apart (549 pins); antenna repair with a 30% margin; hold repaired to 0.15 ns in the flow; antenna and trunk pass
signoff-r5,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,make signoff --record; SIGNOFF PASS
signoff-r5,rgc_top,sign-off,0.370,0,0.120,,0,493154,25994,make signoff --record; SIGNOFF FAIL on ir (drop 0.917% VDD against 0.9%); grid check failed on a cell-pin segment at 100.3%
top-r20,rgc_top,sign-off,0.568,0,0.122,,0,,,TopMetal2 straps 33 um; drop 0.881% VDD; worst Metal1 rail 93.3% and cell-pin segment 104.1% of the derated limit at 1.25 x peak
release-1.0,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of 31238b0; signoff --release PASS; extra DRC rules PASS on the same layout
release-1.0,rgc_top,sign-off,0.568,0,0.122,,0,502055,27134,clean checkout of 31238b0; signoff --release PASS; power grid check open (cell-pin segment 104.1%); TopMetal2 density 83.4% over 70%
grid-r1A,rgc_top,ir,,,,,,,,26 um TopMetal2 straps; one bus per layer in the margins; drop 0.940% VDD and 1.073% VSS
grid-r1B,rgc_top,ir,,,,,,,,as A with four rows of TopVia2 at the VSS straps; drop 0.971% VDD and 0.837% VSS
grid-r1C,rgc_top,ir,,,,,,,,unbroken 6 um VDD strip; drop 0.968% VDD and 1.009% VSS
grid-r1D,rgc_top,ir,,,,,,,,TopMetal1 strip under each bus and VSS columns at the taps; drop 0.610% VDD and 1.326% VSS
grid-r1E,rgc_top,ir,,,,,,,,VSS taps as pads over the VSS strip; drop 0.704% VDD and 1.991% VSS (two taps without current)
grid-r1F,rgc_top,ir,,,,,,,,as E with the VSS straps beside the taps stopped; drop 0.698% VDD and 1.415% VSS
decks-r2,rgc_top,extra DRC rules,,,,,78,,,release top (1.0 and 1.1 share the layout); Slt.c.TM2 on the 78 lane straps of 33 um (30 um allowed without slits); 10994 s on one core
release-1.1,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of 1b4094e; signoff --release PASS; layout of release-1.0
release-1.1,rgc_top,sign-off,0.568,0,0.122,,0,502055,27134,clean checkout of 1b4094e; signoff --release PASS; handoff-check 226 of 226; power grid check open (cell-pin segment 104.1%); Slt.c.TM2 and TopMetal2 density open
grid-r1H,rgc_top,ir,,,,,,,,30 um straps on the release's buses (VDD inner in both margins); drop 0.936% VDD and 0.561% VSS
grid-r1I,rgc_top,ir,,,,,,,,30 um straps; VSS inner bus in the south and VDD in the north; drop 0.850% VDD and 0.593% VSS; the new grid (b3ae57f)
release-1.2,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of b3ae57f; signoff --release PASS; lane of release-1.0
release-1.2,rgc_top,sign-off,0.617,0,0.109,,0,498479,26486,clean checkout of b3ae57f; 30 um TopMetal2 straps; signoff --release PASS; drop 0.850% VDD; handoff-check 226 of 226; power grid check open (cell-pin 101.4%); TopMetal2 density 76.5%
grid-r2g3,rgc_top,eco,0.608,,0.091,15,,,,ties on every second rail pair over the port span and every third elsewhere; feeds 16 um there; Metal1 rails 67.1/68.3% and cell pins 67.1/79.4% at 1.25 x peak; drop 0.822% VDD; detailed routing without violations (sign-off not run)
grid-r2g4,rgc_top,eco,0.498,,0.108,4515,,,,"ties on every rail pair over the port span (commit 78bc4d3); Metal1 rails 48.9/55.6% and cell pins 61.1/50.2%; drop 0.833% VDD; detailed routing without violations; the sign-off of its clean-checkout build passed all but antenna (one lane pin, 274.92 against 200)"
grid-r2g4b,rgc_top,eco,0.183,,0.117,,,,,g4 grid on a second placement at density 0.72; Metal1 rails 96.0/54.3% and cell pins 92.8/75.5% (70% aim missed); drop 0.828% VDD; detailed routing without violations (sign-off not run)
release-1.3,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of 73e66ed; signoff --release PASS; lane of release-1.0
release-1.3,rgc_top,sign-off,0.476,0,0.119,,0,501709,27120,"clean checkout of 73e66ed; Metal5 ties over the port span; signoff --release PASS; make signoff signed off (power grid check PASS, worst Metal1 61.1%); drop 0.833% VDD; handoff-check 226 of 226; TopMetal2 density 76.5%"
grid-r3a,rgc_top,eco,0.468,,0.101,2,,,,"TopMetal1 straps across the hub over every rail (commit 5afa9d6); Metal1 rails 47.0/47.0% and cell pins 56.1/59.5% at 1.25 x peak; drop 0.803% VDD; sign-off ir and antenna PASS (scratch run; release-1.4, the clean build of 24c7230, gave the same figures)"
grid-r3b,rgc_top,eco,0.400,,0.114,1,,,,"5afa9d6 and 24c7230 on a second placement at density 0.72; Metal1 rails 47.8/56.8% and cell pins 46.3/53.7%; drop 0.801% VDD; sign-off ir, antenna and drc PASS (scratch run)"
grid-r3c,rgc_top,eco,0.487,,0.106,,,,,"5afa9d6 with 26 um TopMetal2 straps (TopMetal2 density 66.9%); worst Metal1 61.7%, and 72.9% on a strip cell pin at density 0.72 (setup +0.462 there); drop 0.835% VDD; not taken"
grid-r3d,rgc_top,eco,0.397,,0.074,,,,,"grid-r3c with TopMetal1 straps across the SRAM strips as well; worst Metal1 68.9% (59.1% at density 0.72, setup +0.243 there); drop 0.769% VDD; not taken"
release-1.4,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of 24c7230; signoff --release PASS; lane of release-1.0
release-1.4,rgc_top,sign-off,0.472,0,0.101,2,0,497862,26337,"clean checkout of 24c7230; TopMetal1 straps across the hub; signoff --release PASS; make signoff signed off (power grid check PASS, worst Metal1 59.5%); drop 0.803% VDD; flat hold +0.034 ns; handoff-check 226 of 226; TopMetal2 density 76.5%"
grid-r4c,rgc_top,eco,0.412,,0.097,,,,,20 um TopMetal2 straps built in the floorplan (new placement); TopMetal2 52.6%; drop 0.922% VDD; worst Metal1 62.5% and 72.0% at density 0.72; sign-off ir antenna drc PASS (scratch run); not taken
grid-r4d,rgc_top,eco,0.488,,0.106,,,,,24 um TopMetal2 straps built in the floorplan (new placement); TopMetal2 62.2%; drop 0.859% VDD; worst Metal1 60.4% and 72.4% at density 0.72; sign-off ir antenna drc PASS (scratch run); not taken
grid-r4e,rgc_top,eco,0.357,,0.094,,,,,"20 um straps and TopMetal2 bars beside the hub (new placement, ECO repair); drop 0.755% VDD; worst Metal1 102.5% at the hub's edge; sign-off drc FAIL (TV2.a/b, overlapping remade arrays) (scratch run); not taken"
grid-r4f,rgc_top,eco,0.437,,0.102,,,,,"20 um straps and TopMetal2 bars across the band (new placement); drop 0.631% VDD; worst Metal1 76.9% and 77.9% at density 0.72; sign-off drc FAIL (TV2.a/b, TM1.b) (scratch run); not taken"
grid-r4g,rgc_top,eco,0.409,,0.125,,,,,30 um straps over the hub and 18 um beside it with bars beside the hub (new placement); drop 0.730% VDD; worst Metal1 73.3% and 67.8% at density 0.72; sign-off drc FAIL (TV2.a/b) (scratch run); not taken
grid-r4h1,rgc_top,eco,0.468,,0.101,2,,,,release 1.4's layout with the straps over the lanes narrowed to 20 um in the final stage; TopMetal2 52.4%; drop 0.910% VDD; worst Metal1 68.1% and 71.5% at density 0.72; sign-off ir antenna drc PASS (scratch run); not taken
grid-r4h2,rgc_top,eco,0.468,,0.101,2,,,,h1 with the channel pair narrowed to 10 um (commit bc7679f); drop 0.908% VDD 0.739% VSS; worst Metal1 65.0% and 66.5% at density 0.72; TopMetal2 tap 87.0%; sign-off ir antenna drc PASS (scratch run); taken
grid-r4h3,rgc_top,eco,0.468,,0.101,2,,,,h2 keeping the old widths within 20 um of the core edges; drop 0.638% VDD 0.849% VSS; worst Metal1 71.2% and 75.1% at density 0.72; sign-off ir antenna drc PASS (scratch run); not taken
release-1.5,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of bae8e35; signoff --release PASS; lane of release-1.0
release-1.5,rgc_top,sign-off,0.472,0,0.101,2,0,497862,26337,"clean checkout of bae8e35; TopMetal2 straps narrowed in the final stage to 20 um (channel pair 10 um); signoff --release PASS; make signoff signed off (power grid check PASS, worst Metal1 65.0%); drop 0.908% VDD 0.739% VSS; flat hold +0.033 ns; handoff-check 226 of 226; TopMetal2 density 52.13%; extra DRC rules and strict antenna deck PASS"
eco-r2a,rgc_top,eco,-4.152,,,,,,,counter synthesized at the core period; cells at the mean of their pins; ripple add strung 1.3 mm
eco-r2b,rgc_top,eco,-2.010,,,,,,,modules synthesized for half the period; count clock buffer; compare cone placed first
eco-r2c,rgc_top,eco,-0.134,,,,,,,new cells spread by the placer with the base locked
eco-r2d,rgc_top,eco,0.186,,,,,,,count side placed without pull from the compare cone
eco-r2e,rgc_top,eco,0.460,,,,,,,setup repair of the new paths on the global routes (margin 1.5 ns)
eco-r2f,rgc_top,sign-off,0.467,,,,,,,"fanout over 8 on two clock drivers, clock slew 354 ps, skew 1.286 ns, flat shift +0.898 ns"
eco-r2g,rgc_top,eco,0.467,,,,,,,"count clock through four buffers; 16 nets without parasitics (raw brackets in names); skew 1.379 ns"
eco-r2h,rgc_top,eco,0.466,,,,,,,own reset and scan enable buffers; repair buffered the base reset tree; skew 1.383 ns
eco-r2i,rgc_top,eco,0.467,,,,,,,no repair on base nets; count gate 0.6 ns up the tree; skew 0.745 ns; flat shift +1.294 ns
eco-r2j,rgc_top,sign-off,0.435,,,,,,,"count gate 1.0 ns up the tree; skew 0.524 ns; flat +0.482/+0.054/+1.283 ns; top shift setup +1.091 ns (release 1.5 +1.158)"
eco-r2k,rgc_top,eco,0.437,,,,,,,"head buffers on the net with the most slack; top shift setup +1.120 ns; flat +0.484/+0.052/+1.297 ns; taken"
release-1.6,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of 1a0e4f9; signoff --release PASS; DEF LEF Liberty netlist SPEF as release 1.5; GDS equal by LayoutDiff
release-1.6,rgc_top,sign-off,0.441,0,0.121,,0,503759,26716,"clean checkout of 1a0e4f9; overrange ECO on release 1.5's top; signoff --release PASS with frozen (379 added, 0 moved, 2 resized, 770 nets rerouted); flat +0.484/+0.052/+1.297 ns; skew 0.521 ns; drop 0.908% VDD 0.739% VSS; TopMetal2 52.13%; extra DRC rules and strict antenna deck PASS; handoff-check 226 of 226; stuck-at 97.72%"
grid-r5-h2-60,rgc_top,eco,0.518,,0.118,,,,,"release 1.6's grid (30/15 um narrowed to 20/10 um) on the folded sources' placement; worst Metal1 82.1%; TopMetal2 tap 86.7%"
grid-r5-h2-72,rgc_top,eco,0.628,,0.132,,,,,"same at density 0.72; worst Metal1 69.8%"
grid-r5-a-60,rgc_top,eco,0.398,,0.092,,,,,"straps built at 20/10 um; worst Metal1 59.0%; tap 87.3%"
grid-r5-a-72,rgc_top,eco,0.628,,0.132,,,,,"density 0.72; worst Metal1 69.6% where the hub's straps begin; tap 87.1%"
grid-r5-b-60,rgc_top,eco,0.494,,0.121,,,,,"straps across on through the strips; worst Metal1 124.3% above the east pair"
grid-r5-b-72,rgc_top,eco,0.345,,0.120,,,,,"density 0.72; worst Metal1 56.6%"
grid-r5-c-60,rgc_top,eco,0.585,,0.100,,,,,"straps along every band rail; upright band straps 2 um by a name clash; worst Metal1 52.5%"
grid-r5-c-72,rgc_top,eco,0.706,,0.102,,,,,"density 0.72; worst Metal1 59.3%"
grid-r5-d-60,rgc_top,eco,0.595,,0.092,,,,,"C with 4 um upright straps; worst Metal1 78.5% at the lane input buffers"
grid-r5-d-72,rgc_top,eco,0.497,,0.109,,,,,"density 0.72; worst Metal1 59.3%"
grid-r5-e-60,rgc_top,eco,0.589,,0.120,,,,,"lane input buffers over four rows; worst Metal1 63.1%; flat shift +0.999 ns; not kept"
grid-r5-e-72,rgc_top,eco,0.472,,0.111,,,,,"density 0.72; worst Metal1 74.2%; not kept"
grid-r5-f-60,rgc_top,eco,0.151,,0.093,,,,,"flow bypass bound 6.6 ns; reset recovery from the synchronizer fell; not kept"
grid-r5-f-72,rgc_top,eco,0.294,,0.097,,,,,"density 0.72; not kept"
grid-r5-g-60,rgc_top,eco,0.563,,0.091,,,,,"via stacks at the port groups without their Metal5 patch; power grid check could not read it"
grid-r5-g-72,rgc_top,eco,0.381,,0.079,,,,,"density 0.72"
grid-r5-h-60,rgc_top,eco,0.561,,0.107,,,,,"chosen grid; worst Metal1 56.8%; tap 83.7%; flat +0.562/+0.066/+0.976 ns"
grid-r5-h-72,rgc_top,eco,0.487,,0.114,,,,,"density 0.72; worst Metal1 66.0%; tap 83.1%"
release-2.0,rgc_lane,sign-off,0.834,0,0.118,,0,281125,16631,clean checkout of 3bd2551; signoff --release PASS; DEF LEF Liberty netlist SPEF as release 1.6; GDS equal by LayoutDiff
release-2.0,rgc_top,sign-off,0.573,0,0.116,0,0,507339,27263,"clean checkout of 3bd2551; top laid out again from the folded sources with the grid built once; signoff --release PASS; flat +0.562/+0.066/+0.976 ns; skew 0.426 ns; drop 0.870% VDD 0.670% VSS; worst Metal1 56.8%; TopMetal2 52.30%; strict antenna deck PASS; handoff-check 226 of 226; stuck-at 97.74%"
crosstalk-r1-b1,rgc_top,eco,-0.596,,-0.568,,,,,"crosstalk check: clock nets at 2x spacing, one coupled ECO repair; 1,726 cells added"
crosstalk-r1-b2,rgc_top,eco,-1.554,,-0.594,,,,,"crosstalk check: three coupled repairs with -area_per_period 20; diverged"
crosstalk-r1-b4,rgc_top,eco,-0.372,,-0.089,,,,,"crosstalk check: trunk at 4x spacing, three repairs in rounds; lane passes"
crosstalk-r1-b5,rgc_top,eco,-0.414,,-0.105,,,,,"crosstalk check: spacing on the tree's upper levels only; flat -1.071/-0.311 ns"
release-2.1,rgc_lane,sign-off,0.777,0,0.088,,0,282965,16438,clean checkout of 94bc5d7; signoff --release PASS; crosstalk setup +0.235 hold +0.051/+0.015 ns; extra DRC rules 0 markers; strict antenna deck PASS
release-2.1,rgc_top,sign-off,0.591,0,0.129,8,0,522393,28660,"clean checkout of 94bc5d7; signoff --release PASS; make signoff not signed off (check-crosstalk and check-noise open); flat +0.617/+0.087/+1.106 ns; crosstalk top -0.414/-0.105 ns, flat -1.071/-0.311 ns; skew 0.602 ns; drop 0.883% VDD 0.674% VSS; worst Metal1 62.6%; TopMetal2 52.30%; handoff-check 226 of 226; stuck-at 97.75%"
crosstalk-r2,rgc_top,check,-0.532,,0.085,,,,,"crosstalk check with switching windows, port budgets from the reference at factor 1 and the lane crosstalk views, release 2.1 layouts: lane +0.268/+0.062 ns, flat -1.041/+0.041 ns, hold +0.054 top and +0.018 flat at fast; windows leave 88% of the lane coupling and 93-94% of the top coupling at the factors"
crosstalk-r2-a,rgc_top,route,,,,309,,,,"transition limit with 40% slew margin and spacing on nets over 400 um on Metal2-TopMetal1: 4,399 buffers at placement; detailed routing at 391,996 violations in its third pass, stopped"
crosstalk-r2-c,rgc_lane,eco,0.941,0,0.098,,0,,17424,"spacing on Metal3-TopMetal1 only; under the crosstalk check setup +0.345 hold +0.086/+0.033 ns"
crosstalk-r2-c,rgc_top,eco,0.480,,0.136,14,0,,,"lane crosstalk views in the ECO stage; ECO stage's coupled timing -0.191/-0.191 ns (port reference pin)"
crosstalk-r2-d,rgc_top,eco,0.436,,0.129,,0,,,"clock tree from drive 4 to 16; ECO stage's coupled timing setup -0.822 ns (LMS delta path), hold +0.086/+0.051 ns"
crosstalk-r2-e,rgc_top,eco,0.690,,0.139,,0,,28897,"setup margin 0.9 ns in the flow; ECO stage's coupled timing -0.008/-0.395 ns at port registers"
crosstalk-r2-f,rgc_top,check,0.106,,-0.032,,,,,"refined crosstalk check on the working build: every setup passes (flat +0.106 ns); hold misses at ds_port_data, top -0.032/-0.029 ns, flat -0.219/-0.094 ns; noise lane 2,460 and top 12,129 net levels over"
release-2.2,rgc_lane,sign-off,0.929,0,0.081,,0,289967,17422,"clean checkout of a2b6778; signoff --release PASS; crosstalk setup +0.351 hold +0.126/+0.053 ns; extra DRC rules 0 markers; strict antenna deck PASS"
release-2.2,rgc_top,sign-off,0.706,0,0.135,22,0,532242,29389,"clean checkout of a2b6778; signoff --release PASS; make signoff not signed off (check-crosstalk and check-noise open); flat +0.716/+0.098/+1.427 ns; crosstalk setup +0.106 ns at top and flat, hold at ds_port_data -0.032 ns top and -0.219 ns flat; noise 2,460 lane and 12,129 top net levels over; skew 0.605 ns; drop 0.881% VDD 0.673% VSS; TopMetal2 84.8%; handoff-check 230 of 230; stuck-at 97.78%"
crosstalk-r2-h,rgc_top,check,-0.160,,0.010,,,,,"hold margin of 0.3 ns at the ds_ inputs in the repairs after the clock tree: every hold passes under the refined check (+0.036/+0.010 ns), setup -0.160 ns at the LMS delta path; not kept (build g, the margin in the flow SDC read by synthesis too: hold +0.097/+0.047, setup -0.450 ns)"
