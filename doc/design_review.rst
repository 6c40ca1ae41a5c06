Design review
=============

The plan was reviewed before design work began, by reading concrete cases
through it and recomputing its budgets. A second reading later added cases
S1 to S4, and a reading of the first signed-off layout as a hand-off added
C1 to C7. The runs that followed added C8 to C17. The plan of release 1.6,
the overrange counter as a functional ECO on the routed top, was read
against the project before work on it began (E1 to E5 and E10), and its
runs added E6 to E9. The plan of release 2.0, the top laid out again from
the folded sources with its grid built once, was read the same way (F1 to
F5), and the findings that it answers are F6 to F8. Release 2.1's reading of
the hand-off added L1, L2 and X1 to X3: what the lane does with beats in
reset and during BIST, coupling in the timing and noise of the routed
layouts, and the overrange counter's wrap. The plan of release 2.2, which
takes up the crosstalk timing and noise checks again, added XT1 to XT4 and
N1 to N4 from the records of release 2.1, and H1 to H5 from its own reading.
Each finding below names the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At MU = 17 and bin 10 every positive step of a plain right shift is 0
       and every negative one -1, so entries only fall and reach -1.0; a
       balanced pair of signs moves an entry by -1 - 1j; csgn(0) and the
       extreme sample (-2048, -2048) add bias or wrap.
     - critical
     - Shift made unbiased by LFSR dither below the LSB, with the same LFSR
       in the reference model; csgn(0) = 0; products sized for 4096 x 128.
     - bench run ``test=lms`` (zero drift with random signs, MU = 8 and 23,
       extreme sample)
   * - R2
     - Alignment in whole beats puts the taps two samples off for every echo
       delay with D mod 4 of 2 or 3, and nothing is cancelled.
     - high
     - ALIGN counts samples, 0 to 12; four beats of history; latency
       13 + ceil((ALIGN - k)/4), at most 16.
     - bench runs ``test=align`` and ``test=workload`` (latency at ALIGN = 12)
   * - R3
     - Two updates to one entry three slots apart: the younger reads on the
       older one's write edge, which the SRAM does not resolve, and the older
       value has left every forwarding register, so one update is lost. The
       same holds for a lane read on its write edge.
     - high
     - The same-edge write is captured beside the raw read data (M2 in the
       master, E5 in a lane) and forwarded, newest first, with the M3 and
       broadcast registers.
     - protocol model (``make model``), bench run ``test=forward``
   * - R4
     - A core reset between a master write and the lanes' writes clears the
       broadcast, so lane copies differ from the master; an asynchronous
       reset near an edge breaks the SRAM's WEN setup.
     - high
     - Write side without reset, draining through every copy; tables kept
       across reset; minimum reset length covers the drain; the reset itself
       is synchronized (S1).
     - protocol model (reset at any beat), bench run ``test=reset_core``
   * - R5
     - BIST started in traffic with adaptation on breaks the macro's rule of
       no access next to a BIST enable change, and loses broadcast writes.
     - high
     - BIST clears ADAPT, waits for the drain, holds MEN low a beat either
       side of each change, drops valid inputs and holds table requests.
     - bench runs ``test=bist`` and ``test=bist_faults``, on the RTL and in
       sign-off's gate-level runs of the final netlists
   * - R6
     - A reset on one side of the register port mid-transfer lets the core
       take fields being cleared, or clears read data already acknowledged.
     - medium
     - Fields and read data in registers with no reset that load once a
       transfer; each side resets only its own handshake level, which the
       other side sees through its synchronizer (S2).
     - bench run ``test=reset_reg``
   * - R7
     - Lane port groups faced the back of the master SRAMs; about a third
       of a lane's 310 pins could not be reached.
     - high
     - Hub at the band's centre facing all four port groups; master SRAMs
       as two pairs either side; port columns at the band's ends.
     - top-r5: no global-route overflow once the router had its share of
       each layer; every lane pin routed (top-r6 onward)
   * - R8
     - The master strip held the context delay line and four tables'
       registers, 60% full with flops alone.
     - high
     - Each pair's strip holds only its two tables' read-modify-write and
       broadcast registers; context and delta sit in the hub.
     - top placement: hub 52%, strips 56% and 58% at first; 57.5%, 40% and
       32% on the signed-off layout
   * - R9
     - SRAM write energy taken as 30 pJ instead of the Liberty's 33.45 pJ,
       leaving the IR budget without margin.
     - minor
     - Energies from Liberty; IR shares 0.9% top and 0.6% lane at peak,
       1.9% at 1.25 times.
     - ``make check-power`` in signoff-r1: 1.075% (VDD) and 0.874% (VSS)
       for both levels at 1.25 times peak
   * - S1
     - An asynchronous ``rst_n`` assertion just before an edge clears M2
       while M3, which has no reset, samples the half-cleared sum; its
       enable can be metastable and reach master and broadcast differently.
     - high
     - ``rst_n`` is sampled by two flops with no clear, and their output
       resets the core, so a reset asserts and releases on an edge and the
       paths into M3 are timed like any other.
     - setup and hold of the reset paths in every mode (sign-off timing)
   * - S2
     - Clearing the other domain's synchronizer from a foreign reset makes
       an unsynchronized crossing into the handshake state.
     - high
     - No reset reaches across domains. Each reset drops its own
       handshake level; the core ignores the acknowledge of a request that
       fell while it was busy.
     - crossings check at sign-off; bench run ``test=reset_reg``
   * - S3
     - A table data write held across a core reset lands at entry 0
       because the core reset cleared the table address.
     - high
     - ``TADDR`` has no reset and is kept across both resets.
     - bench run ``test=reset_core``
   * - S4
     - Gaps in ``ds_valid`` or ``us_valid`` had no defined effect on
       alignment, residual validity or adaptation.
     - medium
     - A beat is one clock; history shifts every clock with zero samples
       for invalid beats; ``res_valid`` follows ``us_valid`` alone; an
       update needs the upstream sample and both tap samples valid.
     - bench run ``test=tables`` (valid gaps)
   * - C1
     - A Metal1 rail in the hub, fed only at TopMetal1 straps 78 um apart
       for each net, carried 39 um of the densest logic: 81.5% of the
       derated current limit, and 112% on another placement of the same
       netlist.
     - high
     - TopMetal1 feed straps every 16 um of each net over the lanes' port
       groups, every 20 um elsewhere in the hub and every 40 um elsewhere in
       the band (release 1.3). In the hub a 2 um TopMetal1 strap across
       over every rail, joined to every TopMetal2 strap of its net, carries
       the current between the straps in place of the rows of cells; Metal5
       ties outside the hub on every third rail pair (release 1.4).
     - ``check-power-grid`` on the signed-off layout and on a second
       placement at density 0.72: 59.5% and 56.8% at worst (runs/grid-r3.rst,
       runs/release-1.4.rst); release 1.3's grid had read 61.1% and 96.0%
       (runs/grid-r2.rst).
   * - C2
     - In shift mode the reset through the synchronizer bypass reached the
       lane pins through a chain of small buffers, +0.233 ns flat and
       -0.034 ns on another placement, because the lane's view credits its
       own clock latency against the pin.
     - medium
     - The flow bounds ``rst_n`` to the lane pins at 7.3 ns less the lane's
       clock latency and 0.2 ns for extraction.
     - flat timing in shift mode (``check-flat-timing``)
   * - C3
     - The BIST compare fanned the expected data out to every SRAM of a
       group and back into one fail flag: the lane's worst path and its
       view's minimum clock period, and the top's worst path in top-r7.
     - medium
     - Each memory's read data is compared beside it and the result
       registered per port; the fail flag takes the registered results a
       beat later, and a run takes 5,639 beats.
     - bench runs ``test=bist`` and ``test=bist_faults`` on RTL and
       netlists, sign-off's worst paths (runs/paths-release-1.0.rst)
   * - C4
     - The flow repaired every corner with nominal wire capacitance while
       sign-off extracts the slow corner at 1.12 times it, so long nets
       behind small drivers read up to 0.5 ns slower at sign-off.
     - medium
     - The repairs after the tree and after global routing scale the
       platform's wire estimates per corner.
     - sign-off timing of top-r11 against top-r12 (runs/top-r10.rst)
   * - C5
     - Hold at the top was +0.022 ns (flat +0.016 ns), with the flow's own
       extraction as the only guide to its repair.
     - medium
     - A scripted ECO stage repairs hold on the routed layout against
       sign-off's own parasitics and routes the change incrementally.
     - ``make signoff`` with the ECO stage (runs/eco-r1.rst)
   * - C6
     - The top's GDS held every kit cell and SRAM shape twice, since the
       merge read the kit's layouts and then the lane's GDS, which holds
       them too.
     - medium
     - The merge reads a copy of the lane's GDS with the kit's cells left
       empty.
     - ``make handoff-check`` (runs/handoff-r1.rst)
   * - C7
     - The kit's extra DRC rules, its density rules and the stricter
       antenna deck had never been run on either level.
     - medium
     - Each runs on the final GDS of both levels as a run of its own.
     - runs/decks-r1.rst
   * - C8
     - Sign-off's power averaged the default workload over its whole run,
       of which about 15% is the start, two clears and the drain, and other
       legal traffic draws more. At the full-traffic power of the stimulus
       that draws the most the top dropped 1.033% to the lanes, over its
       0.9% share.
     - high
     - Both levels take the stress stimulus over the full-traffic window
       (389.4 mW for the top with its lanes), and the top's TopMetal2
       straps are 30 um wide.
     - sign-off ``ir`` and ``check-power-grid`` (runs/bench-r2.rst,
       runs/signoff-r4.rst)
   * - C9
     - The router's antenna repair stops at the ratio of 200 as the layout
       tool counts it, and sign-off read 208 to 275 on nets into the lanes'
       table write pins.
     - medium
     - A second repair after global routing aims 30% under the ratio.
     - sign-off ``antenna`` and the strict antenna deck
   * - C10
     - The top's GDS drew 15 via cells twice, since the top's stream and the
       lane's merge copy both define them under the same names.
     - low
     - The merge copy gives the lane's own cells the lane's name as a
       prefix.
     - ``make handoff-check`` on release 1.1 (runs/release-1.1.rst)
   * - C11
     - The 33 um TopMetal2 straps covered 83.4% of the top's die, over the
       kit's global maximum of 70%; the 30 um straps of C13 still covered
       76.5% on release 1.4 (TM2.d), because the top's 0.9% share of the drop
       needed them, while the lane used 0.119% of its 0.6%.
     - medium
     - The specification now gives the top 1.2% and the lane 0.3%. The final
       stage narrows the straps over the lanes to 20 um and the channel pair
       to 10 um, as derived in the floorplan document (release 1.5).
     - the kit's density deck on release 1.5's top (runs/release-1.5.rst);
       sign-off ``ir`` and ``check-power-grid`` on two placements
       (runs/grid-r4.rst); density on earlier releases in runs/decks-r1.rst,
       runs/release-1.2.rst to runs/release-1.4.rst
   * - C12
     - The stuck-at patterns had been checked only by the fault simulator
       that made them.
     - low
     - Every pattern is loaded, captured and unloaded through the chains
       of the final netlists in the simulator with the kit's cell models.
     - ``make atpg-sim`` (runs/atpg-sim-r1.rst)
   * - C13
     - The top's 33 um TopMetal2 straps broke the kit's rule that TopMetal2
       wider than 30 um needs slits (Slt.c.TM2, 78 markers), which sign-off's
       release run leaves out at this size.
     - high
     - Straps of 30 um, with VSS the inner margin bus in the south and VDD in
       the north, so that each net's drop stays within the top's share.
     - the kit's extra rules (runs/decks-r2.rst, runs/decks-r3.rst),
       sign-off ``ir`` (runs/release-1.2.rst)
   * - C14
     - The layout's antenna check read each lane input's gate only on the
       layer where the lane's wiring reaches it (mostly Metal5), while
       sign-off's check counts it on every layer: a 236 um Metal2 run into
       a lane pin, whose diode the router joined on Metal3, passed the flow
       and failed sign-off at a ratio of 274.92 against 200.
     - medium
     - The top's layout reads a copy of the lane's abstract with every
       input's gate area on every layer, so that its repair after global and
       detailed routing takes such pins on.
     - sign-off ``antenna`` and the strict antenna deck on the release's top
       (runs/grid-r2.rst, runs/release-1.3.rst)
   * - C15
     - The hub's grid script dropped the parts of upright TopMetal1 straps
       shorter than 5 um that it left outside the hub, and two via stacks
       on rails in the channel between lanes kept only their 1.26 um
       TopMetal1 pads: sign-off's DRC failed TM1.a there, and the clock
       trunk stage, which keeps the router's tapers when its rounds of
       widening leave any violation of the router's check, kept them, so
       check-trunk failed too.
     - medium
     - Every part stays, and a part under the layer's minimum width stops
       the script with an error (commit 24c7230).
     - sign-off ``drc`` and check-trunk on the release's build, and
       sign-off ``drc`` on a second placement (runs/grid-r3.rst,
       runs/release-1.4.rst)

   * - C16
     - Every change to the top's grid in the floorplan moved the placement,
       though no signal uses TopMetal2: five grids gave the release
       placement's setup from +0.357 to +0.488 ns, and the worst Metal1
       share on one of the two placements from 72.0% to 102.5%.
     - medium
     - The floorplan keeps release 1.4's grid, and the final stage narrows
       the TopMetal2 straps on the routed layout, which keeps the placement,
       the routing and the timing. Release 2.0 replaces this with a grid
       built once (F7, F8).
     - runs/grid-r4.rst (placed DEF identical to release 1.4's, ECO-stage
       slack within 0.01 ns); runs/release-1.5.rst
   * - C17
     - With the straps over the lanes narrowed and the channel pair, under
       the north taps, left at 15 um, the hub's top rows west of the channel
       carried the hub's current towards it: 71.5% of the derated limit on a
       second placement.
     - medium
     - The channel pair is narrowed in the same ratio, to 10 um.
     - ``check-power-grid`` on two placements, 65.0% and 66.5%
       (runs/grid-r4.rst)
   * - E1
     - The hold ECO stage reads the base variant and empties its own
       folder, which sign-off, the views, the patterns and the hand-off
       read: run after a functional ECO it would delete the start database
       and repair the base again, and ``rtl`` would fail on a layout
       without the counter.
     - high
     - The start is copied aside first; the functional ECO has a variant
       of its own, and the hold stage runs on its output, with a fresh
       extraction, into the release's folder.
     - ``frozen`` and ``rtl`` in the release run (runs/release-1.6.rst)
   * - E2
     - The lane's GDS cannot keep its checksum across a rebuild, since the
       stream writes its dates into the file.
     - medium
     - DEF, LEF, Liberty and netlist are compared by checksum, the GDS by
       KLayout's layout comparison.
     - the lane comparison in runs/release-1.6.rst
   * - E3
     - The register addresses and the ``ID`` value live in the package
       that the lane also reads: editing it rebuilds the lane, and an ECO
       that only adds the counter leaves the ``ID`` bits as they were, so
       ``rtl`` fails on the read data.
     - high
     - ``rgc_pkg`` stays as it is and the new constants go into
       ``rgc_top_pkg``, which only the top reads; the read override also
       sets the two ``ID`` bits that change.
     - lane checksums; ``rtl`` on the final netlist (runs/release-1.6.rst)
   * - E4
     - ``equiv`` against a fresh synthesis of the whole new RTL would have
       to prove the squarers again, whose points are left to random cycles,
       and an undecided point fails ``equiv``.
     - high
     - ``files.synth`` is the base synthesis with the new modules joined by
       the layout ECO's own join script; ``rtl`` ties the final netlist to
       the new RTL.
     - ``equiv`` and ``rtl`` in the release run
   * - E5
     - The top's bench already has the twelve runs that sign-off allows,
       under 40 s together, and may not reach into the design, so a new run
       or a preload of the counter for its 2^32 wrap breaks the bench rules.
     - medium
     - The new cases fold into the existing runs; the wrap is left untested
       and listed as a miss.
     - sign-off ``bench``, ``coverage`` and ``mutants``; the miss in the
       README
   * - E6
     - Joined with the flow's settings, the counter's 32-bit add was a
       ripple of 28 stages and its cells were strung 1.3 mm along the band
       between the hits register and the read flops: setup -4.152 ns.
     - high
     - The ECO's modules are synthesized for half the period, the compare
       side and the count side are placed as two groups, and the new paths
       are repaired for setup on the global routes with every base cell
       kept.
     - run eco-r2 (setup +0.435 ns before the hold stage)
   * - E7
     - New clock sinks on the nearest leaves broke the fanout limit of 8 on
       two clock drivers and put 354 ps of slew on a hits register's clock
       at the typical corner, and the count clock, hung from a leaf through
       the gate and one buffer for 32 flops, arrived 1.3 ns after the base's
       registers (skew 1.286 ns against 0.7).
     - high
     - Clock pins join only leaves with room, or a copy of a leaf's driver;
       the count clock runs through four buffers of eight flops, and its
       gate hangs from the tree net whose arrival is 1.0 ns before the mean
       of the leaves near it.
     - sign-off ``electrical`` and ``clocks``; check-clock, skew 0.524 ns
       (run eco-r2)
   * - E8
     - The new flops' reset on the reset tree's leaves, with the repair free
       to buffer the nets that the ECO joined, put up to three buffers into
       the reset tree and took the shift-mode reset paths into the lanes
       from +1.317 to +0.898 ns flat.
     - medium
     - The new flops take reset and scan enable through buffers of their
       own, whose head stands at the nearest pin of an early net of the
       tree, and no repair may change a base net.
     - check-flat-timing, shift mode +1.283 ns (run eco-r2)
   * - E9
     - The scan chains have to take 36 new flops without losing their
       balance or ending on a synchronizer's first stage.
     - medium
     - Twelve flops go into each of chains 8 to 10, between two neighbouring
       flops of the chain; the script checks each chain's length after the
       join.
     - chains of 1,382, 1,382 and 1,383 flops; check-scan-shift on the
       release's netlist (runs/release-1.6.rst)
   * - E10
     - With the change written into ``rtl/``, make could no longer rebuild
       release 1.5's layout, which is the ECO's start, from the checkout:
       a build that reads the project's history fails on a shallow clone.
     - high
     - ``rtl/``, ``model/`` and ``tb/`` stay as release 1.5 froze them; the
       change stands in ``eco/overrange.patch``, which make applies to a
       copy (doc/flow.rst).
     - the start database rebuilt from a clean checkout, its netlist equal
       to release 1.5's by checksum (runs/release-1.6.rst)
   * - F1
     - The folded RTL adds two files that neither design list names, so the
       top's synthesis, design and bench checks fail, and the lane's bench
       list, which holds the top's RTL around the lane, fails to compile.
     - high
     - Both lists name ``rgc_top_pkg.sv`` and ``rgc_overrange.sv``; the
       lane's synthesis inputs stay byte for byte as they were.
     - sign-off ``bench`` and ``gatesim`` at both levels and the lane's
       checksums (runs/release-2.0.rst)
   * - F2
     - The views, the layout picture, the hand-off manifest, the own checks,
       CI's function and four-state steps, the netlist runs, the decks' and
       fill's configurations and the tool files read the ECO stage's folder,
       netlist or targets, and one netlist run fell back to the RTL when the
       final netlist was missing, so the latency check could pass on RTL.
     - high
     - Everything reads the hold stage's output again; a netlist run fails
       when its final netlist is missing; the stage's names remain only in
       the flow document's history.
     - CI and the clean-checkout release build (runs/release-2.0.rst)
   * - F3
     - A new placement moves the top's recorded figures beyond the
       ``record`` check's 2%, so ``make signoff`` without recording fails.
     - medium
     - The release build records, and runs/signoff.csv lands with the
       release.
     - ``record`` in the release run
   * - F4
     - Taking the best of three grids could ship one worse than release
       1.6's, which holds 65.0% and 66.5% on two placements, while every
       check passes, since the own check fails only above 100%.
     - medium
     - A grid built once is kept only at or under 70% worst Metal1 share on
       both placements and at or under 87.0% on the TopMetal2 tap.
     - run grid-r5
   * - F5
     - Judged by ``ir`` alone, a grid that fails DRC could be kept, as run
       grid-r4's grids with bars and cut straps did (TV2.a/b, TM1.b).
     - medium
     - Each grid is judged with ``ir``, ``antenna`` and ``drc`` and the
       TopMetal2 spacing check, and only one that passes all is kept.
     - run grid-r5
   * - F6
     - The shipped top's RTL existed only as a patch applied to a copy, so
       a team simulating the chip from ``rtl/`` got ``ID`` revision 1 and
       no ``OVERRANGE``, which the shipped GDS has.
     - high
     - ``rtl/``, ``model/`` and ``tb/`` take release 1.6's sources byte for
       byte, the RTL freeze otherwise stands, and the top is laid out again
       from them.
     - the bench, coverage, mutants and gatesim at both levels, and ``rtl``
       and ``equiv`` on the new top (runs/release-2.0.rst)
   * - F7
     - The top's grid was defined twice: the floorplan built 30 um and
       15 um TopMetal2 straps, the layout was placed, routed and timed with
       them, and the final stage narrowed them to 20 um and 10 um, so the
       shipped grid was not the one that placement and routing saw.
     - medium
     - The floorplan builds the straps at 20 um and 10 um with their
       TopVia2 arrays, and the narrowing stage leaves the flow.
     - run grid-r5; the release run's ``grid``, ``ir`` and ``drc``
   * - F8
     - The worst Metal1 share moved with the placement: release 1.6's grid
       read 82.1% on the new netlist's placement, where the rows beside the
       hub drew their cells' current from the ends of the hub's straps
       across, and the rows under the lanes' port groups carried the lane
       input buffers' current 15.5 um to the next via stack (78.5% on one
       placement).
     - high
     - TopMetal1 straps along every rail of the band in place of the hub's
       straps and the Metal5 ties, and a via stack halfway between each two
       on the ten rails next to each lane edge over the port groups' span.
     - run grid-r5, on the release placement and at density 0.72
   * - L1
     - The lane's port text gave no outcome for a beat offered while
       ``rst_n`` is low. A lane whose ``us_valid_q`` missed its reset (lane
       mutant 93) loaded ``res_data`` in reset and raised ``res_valid`` after
       release for an upstream beat sampled on the last reset edge, and no
       bench could tell, because the top drops its valids in reset.
     - low
     - The lane's port text states that the lane ignores both valids at
       every edge that samples ``rst_n`` low, the last one included, that
       ``res_valid`` is low and ``res_data`` unchanged until a beat taken
       after release, and that broadcast writes are taken in reset. The RTL
       already behaved so and is unchanged.
     - lane testbench run ``test=reset`` (valids high at every reset edge,
       writes in reset, an access on the first edge after release, random
       start), also in four states; sign-off's lane mutants
   * - L2
     - The top closes both data ports for the whole of ``BIST_BUSY``, so the
       lane's rule that it ignores ``smp_valid`` and ``us_valid`` while
       ``mbist_start`` is 1 was never exercised, and lanes that lost
       ``!mbist_start`` from either valid (lane mutants 104 and 109) passed
       every run. Table loads between the rise of ``mbist_done`` and the
       fall of ``mbist_start`` had no stated outcome.
     - low
     - A testbench of the lane alone keeps both valids high through every
       BIST run, loads the tables while ``mbist_done`` is high and checks
       ``res_valid`` and the residuals around the fall of ``mbist_start``.
       The port text gives the run's length at the lane and which broadcast
       writes a run keeps.
     - lane testbench run ``test=bist``; sign-off's lane mutants
   * - X1
     - Every timing figure grounded each coupling capacitance, as if no
       neighbour switched. With coupling at twice its value for late arrivals
       and without it for early ones, release 2.0's top missed setup by
       1.663 ns and hold by 1.404 ns and its lane hold by 0.063 ns. The
       top's trunk ran 866 um up the west margin on the track beside the
       register port's nets, 85 fF of coupling against 44 fF to ground.
     - high
     - ``make check-crosstalk`` in make signoff's own checks. The clock
       trees' upper levels at twice the minimum spacing and the trunk at four
       times;
       the ECO stage repairs setup and hold against the check's parasitics
       in rounds. The lane passes. The top misses setup by 0.414 ns and hold
       by 0.105 ns (flat 1.071 and 0.311 ns) and stands in the pending list.
     - run crosstalk-r1, release-2.1
   * - X2
     - No check bounded the glitch that neighbours couple onto a net that
       its driver holds. By the noise check's bound, against margins measured
       on the kit's cell netlists, 2,141 net levels of the lane and 10,427 of
       the top exceed their margin in release 2.1.
     - medium
     - ``make check-noise`` with margins and holding resistances from
       ``make noise-cells``; no net fixed, and the check stands in the
       pending list with its figures.
     - run crosstalk-r1, release-2.1
   * - X3
     - No run took ``OVERRANGE`` through 2^32 or tied a count to one edge, so
       a count that saturated, or showed one edge late or early, passed every
       bench.
     - medium
     - A testbench of ``rgc_overrange`` at its ports, through the wrap at
       eight and at seven ends a beat, checked on every edge; three broken
       copies must fail it.
     - ``make test-overrange`` and ``make test-overrange-bad`` (CI)
   * - XT1
     - No transition limit held data nets, so the kit's 2.5 ns stood. The
       top's setup misses under the crosstalk check ran through long nets on
       weak drivers: a ``nor2b_2`` and an ``a21oi_2`` at 1.45 and 1.68 ns
       edges into a master table's clock-gate enable, and four repair
       buffers of 1.14 to 1.81 ns a stage on a table broadcast into lane 1.
     - high
     - A transition limit of 1.0 ns at the slow corner in both levels'
       constraints, derived in doc/flow.rst, held by the flow's repairs with
       40% in hand, by sign-off's electrical check and by the ECO stage
       against the check's late copies; long data nets at twice the
       spacing; the top's clock tree from drive 4 to 16. The broadcast and
       the enable now meet setup under the check.
     - run crosstalk-r2 (builds a to e), release-2.2
   * - XT2
     - The top's ECO stage and crosstalk session timed each lane by its
       nominal view, so a path from the top into a lane that misses under
       coupling was never seen by the top's repair.
     - high
     - A late and an early crosstalk view of the lane at each corner,
       read with ``read_liberty -max`` and ``-min`` by the top's crosstalk
       sessions and by the ECO stage, and delivered in the hand-off with
       their MANIFEST entries and a hand-off check of their pins.
     - run crosstalk-r2 (top against flat), ``make handoff-check``
   * - XT3
     - The port budgets counted from a reference register clock pin, taken
       early (factor 0) against the port register's late clock (factor 2)
       over a tree that they share, with no reconvergence credit: the top's
       hold miss at ``ds_port_data``.
     - medium
     - Under the check the budgets count from the reference register's
       nominal arrival, recorded at factor 1, since it stands for a
       neighbour's clock balanced against the block's nominal insertion; the
       integration notes say what the integrator bounds. The ECO stage's
       repair still times ports by the reference pin, which leaves the
       down-stream input registers short of hold under the check (listed
       open).
     - ``make check-crosstalk-ports-bad``; run crosstalk-r2
   * - XT4
     - Every coupling took factor 2 for late and 0 for early arrivals,
       whether or not the neighbour can switch while the victim does.
     - medium
     - Switching windows from the check's own unrefined flat sessions,
       lane nets as the union over four lanes; factors only where windows
       overlap; one pass, with a containment test of the refined arrivals
       against the windows (10 ps guard).
     - ``make check-crosstalk-windows-bad``; run crosstalk-r2
   * - N1
     - The noise bound took each holding resistance and each margin at its
       own worst of 45 points, which no die sees together.
     - medium
     - Tables per point, and the check judges each point with that point's
       resistances and margins, worst point reported.
     - ``make noise-cells``; run crosstalk-r2
   * - N2
     - Every margin was a level held indefinitely, while the glitches last
       about the aggressor's edge and the net's decay.
     - medium
     - Noise rejection curves at 25 to 800 ps per pin, level and point; each
       glitch judged at its equivalent rectangular width.
     - ``make noise-curves``, ``make noise-curves-bad``,
       ``make check-noise-bad`` (raised curve refused)
   * - N3
     - Each aggressor's edge was taken at its driver and the victim's
       resistance was every resistor of the net, side branches included.
     - low
     - Resistance from the driver to the coupling node and the aggressor's
       edge at its own node, where the victim's wire is faster than the
       edge; the estimate's assumption is in doc/checks.rst.
     - ``make check-noise-bad`` (coupling far from its driver)
   * - N4
     - Every aggressor switched together at the worst moment, data pins
       failed at any time, and nets held by case analysis counted as
       aggressors.
     - medium
     - Windows from the fast corner's earliest to the slow corner's latest
       arrival; data, scan and enable pins only within the capture's setup
       and hold window; nets that a mode change switches stay aggressors
       against clock, reset and clock-gate pins.
     - ``make check-noise-bad`` (moved windows beside a clock net)
   * - H1
     - Noise at the three sign-off corners alone would drop the points that
       set the smallest margins (skewed sections at 125 C, the slow section
       at -40 C).
     - high
     - As N1: every characterized point, with the point of each worst net
       in the report.
     - run crosstalk-r2
   * - H2
     - Windows from the lane's own sessions end about 1 ns before a top path
       can reach a lane pin.
     - high
     - Lane nets take flat windows as the union over the four lanes.
     - ``make check-crosstalk-windows-bad`` (lane-only windows leave
       refined arrivals outside)
   * - H3
     - A lane view written from the factor-2 copy carries late
       clock-to-output arcs into the top's hold.
     - high
     - Two views a corner, late and early, read with ``-max`` and ``-min``.
     - run crosstalk-r2: on release 2.1's layouts the top's hold through
       the lanes' outputs came within 4 ps of flat with both views, against
       118 ps optimistic with the nominal view
   * - H4
     - ``scan_en`` is held by case analysis in every mode but switches
       between shift and capture with every register's state held.
     - medium
     - It stays an aggressor against clock, reset and clock-gate pins.
     - ``make check-noise-bad`` (``scan_en`` beside a clock net)
   * - H5
     - No fix reached the datapath misses, and a limit held at factor 1
       allows about 1.6 times the edge under the check.
     - medium
     - The limit is held on the late copies by the ECO stage; the flow's
       repairs keep 0.9 ns of setup in hand at the top, which gave the LMS
       delta path its 1.2 ns of coupling.
     - run crosstalk-r2 (builds c to f), release-2.2
