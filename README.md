# Regrowth canceller

A look-up-table canceller for the distortion that a full-duplex cable
amplifier's downstream output regrows into its own upstream band. Four
complex samples arrive per 136.53 MHz clock (546.13 Msps). For each sample
the block looks up a complex gain by squared magnitude, interpolates between
two bins, sums two delay taps and subtracts the estimate from the upstream
sample. A sign-error LMS engine adapts the tables at one update per clock
and keeps five copies of every table coherent. The design is built in IHP
SG13G2 as four hardened lane partitions (`rgc_lane`) and a top (`rgc_top`),
with 20 two-port SRAMs.

![Top level layout](doc/images/rgc_top.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integrator's notes
and the list of hand-off files are in [doc/integration.rst](doc/integration.rst).

## Status: release 2.1, not signed off

This is release 2.1. It was built from a clean checkout of commit 94bc5d7
with `make signoff SIGNOFF_ARGS=--record`, and `signoff run --release` then
gave SIGNOFF PASS for `rgc_lane` and then for `rgc_top` (run release-2.1,
[runs/release-2.1.rst](runs/release-2.1.rst)).
`make signoff` does not sign the release off: two of the project's own
checks, new in this release, fail and stand in `signoff/pending` with their
figures and causes, so it ends "not signed off, 2 open".

Release 2.1 adds a crosstalk timing check and a crosstalk noise check to the
project's own checks (doc/checks.rst), and fixes at the cause what the first
finds. Release 2.0's layouts, timed with each coupling capacitance at twice
its value for late arrivals and without it for early ones, missed hold in
the lane by 0.063 ns and setup and hold at the top by 1.663 and 1.404 ns,
mostly through the clock (run crosstalk-r1). The clock tree's upper levels
are now routed at twice the minimum spacing and the trunk at four times, and
the ECO stage repairs setup and hold against the check's parasitics in
rounds. The lane passes the check; the top and the flat timing still miss
it, and the noise check's bound leaves some 12,000 of 92,000 net levels over
their margins. The RTL and the function are release 2.0's. Both levels were
laid out again, so the hand-off is new (checksums in
[runs/release-2.1.sha256](runs/release-2.1.sha256)); the lane's and the top's
outlines and pins are release 2.0's (their LEF abstracts compared line for
line outside the obstructions and antenna figures). Two new testbenches run
in CI: the lane alone at its own ports, which catches the lane mutants that
survived before, and the overrange counter alone through its wrap at 2^32
(run bench-r3). Release 2.0 (runs/release-2.0.rst) and earlier are
superseded.

Closed:

- Function: 12 bench runs at the top and 7 at the lane on RTL and netlists,
  coverage, mutants, the four-state reset check, memory BIST over all 20
  SRAMs with faults rotated over every memory and port, equivalence,
  structure, crossings, all on the sources in `rtl/`. The bench drives the
  residual to both ends of its range in every lane and component and checks
  every `OVERRANGE` read against the model, in mid-traffic, on the first
  cycle after each reset and across each reset.
- The lane at its own ports (`make bench-lane`, three runs, and its reset
  run in four states): traffic against the model with table loads, beats
  offered at every reset edge and through every BIST run, which the lane's
  port text now states it drops. With it the lane's mutants 93, 104 and 109
  are caught (run bench-r3).
- `OVERRANGE` at the counter's own ports (`make test-overrange`, 78 s): every
  edge checked against a count that shows a beat two edges after it leaves
  the port, through the wrap at 2^32 at eight and at seven ends a beat, and
  random hits and resets; copies that count one edge late or early, or
  saturate, each fail it (`make test-overrange-bad`, run bench-r3).
- Timing in every mode at the slow and fast corners, clocks, electrical
  limits, and flat timing over both levels; flat shift-mode setup
  +1.106 ns, above the +1.0 ns aim that release 2.0 missed. The ECO
  stages repair setup and hold on the routed layouts against the crosstalk
  check's parasitics.
- Crosstalk timing of the lane at its own level: setup +0.235 ns, hold
  +0.051 ns at the slow corner and +0.015 ns at the fast one, with coupling
  at twice its value for late arrivals and without it for early ones
  (`make check-crosstalk`).
- Layout: placement, grid, routing, antennas, static IR at the peak load,
  DRC and LVS at both levels; trunk widths, flat clock insertion and skew,
  scan shift through all 12 chains, IR drop and current density at 1.25
  times peak, TopMetal2 spacing, latency and update rate on the final
  netlists.
- The grid is defined once: the floorplan builds it at the widths that the
  floorplan document derives, with no change after routing.
- TopMetal2's global density at the top, within the kit's window
  (52.30% by the kit's density deck, run release-2.1).
- The stricter antenna deck and the kit's extra DRC rules on both levels of
  the release, the density rules run and recorded, stuck-at scan coverage
  (98.09% of the lane's netlist with 916 patterns, 97.75% of the top's with
  1,768) with the patterns shifted through all 12 chains in the simulator
  with the kit's cell models (ATPG SIM PASS), and the standalone hand-off
  constraints with a check of the hand-off as the integrator reads it
  (`make handoff-check`, all 226 items).

Open, each with its reason:

- Crosstalk timing of the top and flat (`check-crosstalk`, in
  `signoff/pending`): the top misses setup by 0.414 ns and hold by 0.105
  ns at the slow corner, flat 1.071 and 0.311 ns. The top's setup misses
  are the enable of a master table's clock gate, through two gates of 1.45
  and 1.68 ns on long nets, and the squarers into the alignment, on nets
  that carry 60% of their capacitance as coupling; the flat setup miss is a
  table broadcast into lane 1 through weak repair buffers on a long net.
  The hold misses are at the down-stream input registers, whose budget
  counts from a reference clock pin for which the timer removes no
  reconvergence pessimism. The ECO stage's repair estimates its new wires
  without their coupling, and more rounds, larger margins or heavier wire
  estimates in the flow left the top worse (run crosstalk-r1).
- Crosstalk noise (`check-noise`, in `signoff/pending`): 2,141 of 34,465 net
  levels of the lane and 10,427 of 57,977 of the top are over their receivers'
  margins by the check's bound, worst glitch 0.77 of the supply against
  margins of 0.36 to 0.46. The bound lets every neighbour switch together
  with the edge it has at its driver and takes each margin for an
  indefinitely wide glitch; no net was respaced or given a stronger driver
  for it in this release.
- The instant at which a register read through the asynchronous port samples
  `OVERRANGE` is free by the specification, within the read's window; the
  top's bench checks each read against that window, and the counter's own
  bench has no read port.
- The drop analysis moves with how the straps are cut into shapes (run
  grid-r4); the release draws each strap as one shape, as the earlier
  releases did, and its figures are the solver's for that shape.
- Sign-off's RTL check passes with notes that 145 of the top's 15,181 and
  261 of the lane's 7,260 compare points rest on random cycles rather than a
  proof.
- Density: both levels are delivered unfilled, and their lower metal layers
  are under the kit's minimum density until the chip's fill, which is the
  integrator's (doc/integration.rst). A tested reference fill (`make fill`)
  leaves Activ's global 35% unmet, since the rows are full of filler cells.
- Mutant survivors within the bars: three at the top (25, 31 and 92) and in
  the lane 26 with the lane's own bench; a release run counts only the
  design's bench and lists the lane's 26, 91, 93, 104 and 109 (runs bench-r2
  and bench-r3).
- The stuck-at patterns are simulated without delays and with a stand-in for
  the SRAMs (runs/atpg-sim-r1.rst).
- The SRAMs, and at the top the lanes, are black boxes in DRC and LVS.
- The grid was judged on two placements of release 2.0's netlist (run
  grid-r5); release 2.1's placement is a third, and its figures are below.
- The clock skew, 0.602 ns, is within the 0.7 ns limit and over the 0.55 ns
  aim (0.426 ns in release 2.0): the lanes' registers are reached at 2.26 to
  2.58 ns and the top's at 2.64 to 2.86 ns.

## Targets and results

Figures are from run release-2.1 (sign-off, the own checks and the decks on
a clean checkout of commit 94bc5d7) unless a row names another run. The
peak load is the workload run's stress stimulus over its full-traffic window
(the specification's section on it).

| target | limit | rgc_lane | rgc_top |
|---|---|---|---|
| clock | 136.53 MHz (7.324 ns) | met | met |
| setup, slow corner, 5% OCV, 0.22 ns uncertainty | >= 0 (release aim +0.35) | +0.777 ns | +0.591 ns (flat +0.617 ns) |
| hold, fast corner, 0.05 ns uncertainty | >= 0 (aim +0.05 a level, +0.03 flat) | +0.088 ns | +0.129 ns (flat +0.087 ns) |
| shift-mode setup, flat | >= 0 (release aim +1.0) | | +1.106 ns |
| setup with coupling (late x2, early x0), slow corner | >= 0 | +0.235 ns | -0.414 ns, flat -1.071 ns (open, pending) |
| hold with coupling, slow / fast corner | >= 0 | +0.051 / +0.015 ns | -0.105 / +0.008 ns, flat -0.311 / -0.105 ns (open, pending) |
| setup at coupling factor 3 (sensitivity, not a target) | | -0.670 ns | -2.347 ns, flat -3.411 ns |
| coupled noise under the receivers' margins | every net | 2,141 of 34,465 net levels over (open, pending) | 10,427 of 57,977 over (open, pending) |
| port budgets (us 2.9, ds 3.3, res 3.7, reg 9 ns) | met | met | met |
| clock insertion, flat | <= 5.1 ns | | 2.861 ns |
| clock skew, flat over 12,143 registers | <= 0.7 ns (aim 0.55) | | 0.602 ns (over the aim) |
| clock trunks | >= 2x minimum width | | 8 nets, none narrower, at 4x spacing |
| latency, downstream sample to residual | <= 16 cycles | | 16 (RTL and final netlist) |
| throughput | 4 samples a clock | | 4.000 residuals a clock |
| table update rate | 1 a clock | | 1.000 (from the UPDATES register) |
| power at the peak load (stress stimulus, full-traffic window) | | 68.5 mW | 393.7 mW with the four lanes |
| static IR drop at peak | lane 0.3%, top 1.2% | 0.072% (VDD), 0.120% (VSS) | 0.883% (VDD), 0.674% (VSS) |
| IR drop at 1.25 x peak, both levels | <= 2% | | 1.193% (VDD), 0.992% (VSS) |
| current density, supply wires and vias, 1.25 x peak | <= 60% of LEF DC limit | 50.0% of it | 84.9% (TopMetal2 of a tap, release aim 87.0%); Metal1 62.6% (cell pin), rails 42.8% (aim 70%) |
| start utilization | 52% | 52.0% | 52.0% (band) |
| outline | fixed at RTL freeze | 1,520 x 824.04 um | die 3,160 x 2,230.2 um, band 502.12 um |
| cells, placed | about 17,000 a lane, 16,000 top, 84,000 | 16,438 | 28,660; 94,412 in all |
| SRAMs | 20 | 4 | 4 master; 20 in all |
| scan | full scan, 12 chains | 2 chains of 999/1,000 | 3 x 1,382-1,383 on clk, 82 on reg_clk; all shift |
| stuck-at test coverage | aim 95% | 98.09%, 916 patterns | 97.75%, 1,768 patterns |
| memory BIST | all 20 SRAMs | passes and detects injected faults on each memory and port, on RTL and final netlists | same, master copy |
| DRC, LVS | clean | 0, clean | 0, clean |
| extra DRC rules, strict antenna deck | clean | 0 markers (2,325 s); strict antenna deck: no gate over its limits | 0 counted markers (3,508 s); 19 of M4.d uncounted, all within 2.3 um inside lane edges facing the band (28 in release 2.0); strict antenna deck: no gate over its limits |
| TopMetal2 global density (kit's deck) | 25% to 70% (aim 65% or less) | | 52.30% |

The taps, at the die edge on TopMetal2, are VDD at x = 506.67, 1,560 and
2,613.33 um on the north edge and 770 and 2,350 um on the south edge, with
each VSS tap 40 um east of its VDD tap. The floorplan document derives the
sizes.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, the IHP SG13G2 kit and the
project's synthesis, layout, simulation and equivalence tools, which are
listed with their versions and steps in [tools/README.rst](tools/README.rst).
`make atpg` installs the PyPI package python-sat into a virtual environment
under build/atpg. Make `build/` a link to a scratch folder before the first
run.

Test command (what CI runs):

    make ci

| target | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks at both levels (the lane with its own bench too); the lane through placement with layout checks, equivalence, early sign-off and floorplan checks; the lane to its views through the ECO stage, then the top through placement with its early sign-off, layout and floorplan checks; the four-state reset check; the lane's own bench; the overrange counter's runs and broken copies |
| `make lane-final`, `make top-final` | each level to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage on the routed layout: timing in every mode with sign-off's parasitics and with the crosstalk check's, and setup and hold repair in rounds with an incremental route where either misses |
| `make lane-handoff`, `make handoff` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, plain SDC per mode and corner, MANIFEST |
| `make signoff` | every level from a clean build to GDS, both ECO stages included, `signoff run` on the lane and the top, and the project's own checks (`SIGNOFF_ARGS=--release` for a release) |
| `make checks`, `make check-power` | flat timing, crosstalk timing and noise, clock insertion and skew, trunk widths, scan shift, IR and current density at 1.25 times peak, TopMetal2 spacing, latency and update rate on the final netlist (`make check-crosstalk-unity` compares the crosstalk check at factor 1 with the flat check) |
| `make handoff-check` | reads the hand-off with the kit alone in OpenSTA, OpenROAD and KLayout (`handoff-check-bad` shows it failing on two damaged copies) |
| `make atpg` | stuck-at patterns and coverage of both levels in scan mode, with the pattern check (`atpg-bad` shows the check failing) |
| `make atpg-sim` | the stuck-at patterns of both levels loaded, captured and unloaded through the chains in the simulator with the kit's cell models (`atpg-sim-bad` shows it failing on a built-in fault and on an inverted expected bit) |
| `make decks`, `make antenna-strict`, `make density`, `make fill` | the kit's extra DRC rules, the strict antenna deck, the density rules, and the reference fill |
| `make workload-compare` | sign-off's power under each stimulus of the workload run |
| `make paths-record PATHS_RUN=NAME` | the worst-path excerpts of the last sign-off runs and the flat check |
| `make noise-cells` | the cells' noise margins and holding resistances in ngspice, written to `noise/` |
| `make bench-lane`, `make test-overrange` | the lane's own bench, and the overrange counter's bench through its wrap (`test-overrange-bad` shows it failing on three broken copies) |
| `make model` | the Murphi model of table coherence (outside CI; needs the `rumur` package) |

Run records are in [runs/](runs/).
