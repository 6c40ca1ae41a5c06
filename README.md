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

## Status: release 1.4

This is release 1.4. It was built from a clean checkout of commit 24c7230
with `make signoff SIGNOFF_ARGS=--record`, which passed every sign-off check
and every one of the project's own checks ("make signoff: signed off"), and
`signoff run --release` then gave SIGNOFF PASS for `rgc_lane` and then for
`rgc_top` (run release-1.4, [runs/release-1.4.rst](runs/release-1.4.rst)).
Its lane is that of releases 1.0 to 1.3. Its top's grid is new in the hub:
a TopMetal1 strap across over every rail, joined to every TopMetal2 strap of
its net, carries the current between the straps that the rows of cells
carried before, in place of the Metal5 ties there. The power grid check's
worst Metal1 share at 1.25 times peak is 59.5% on the release layout and
56.8% on a second placement of the same netlist at a placement density of
0.72, where release 1.3's grid read 61.1% and 96.0%; global routing of the
top no longer overflows (2 overflows, against 4,515), and the top's drop at
peak fell from 0.833% to 0.803% (runs grid-r3 and release-1.4). Releases 1.3
(runs/release-1.3.rst), 1.2, 1.1 and 1.0 are superseded. The hand-off's
checksum list is [runs/release-1.4.sha256](runs/release-1.4.sha256).

Closed:

- Function: 12 bench runs at the top and 7 at the lane on RTL and netlists,
  coverage, mutants, the four-state reset check, memory BIST over all 20
  SRAMs with faults rotated over every memory and port, equivalence,
  structure, crossings.
- Timing in every mode at the slow and fast corners, clocks, electrical
  limits, and flat timing over both levels; the ECO stage repairs hold on the
  routed layouts against sign-off's own parasitics.
- Layout: placement, grid, routing, antennas, static IR at the peak load,
  DRC and LVS at both levels; trunk widths, flat clock insertion and skew,
  scan shift through all 12 chains, IR drop and current density at 1.25
  times peak (the worst Metal1 share within the 70% aim on the release
  layout and on a second placement, run grid-r3), TopMetal2 spacing, latency
  and update rate on the final netlists.
- The stricter antenna deck on both levels (release 1.4's top: no gate over
  the limits, run release-1.4), the kit's extra DRC rules on the lane (run
  decks-r1) and on the tops of releases 1.2, 1.3 (run decks-r3) and 1.4 (run
  release-1.4), the density rules run and recorded (runs/decks-r1.rst, run
  release-1.4), stuck-at scan coverage (runs/atpg-r1.rst, run atpg-r2 on the
  lane's netlist, release-1.4 on the top's) and the patterns shifted through
  the chains in the simulator with the kit's cell models
  (runs/atpg-sim-r1.rst, run release-1.4), and the standalone hand-off
  constraints with a check of the hand-off as the integrator reads it
  (`make handoff-check`, all 226 items on the release's hand-off).

Open, each with its reason:

- TopMetal2's global density at the top is 76.5%, over the kit's 70%
  maximum; the integration notes give what the chip's own TopMetal2 must
  then allow. The straps over the lanes are 30 um wide: narrower straps did
  not keep the top's drop to the lanes within its 0.9% share (run grid-r1),
  and with the hub's new straps 26 um straps kept the drop (0.835%) but took
  a cell pin in a strip between two SRAMs to 72.9% on the second placement,
  over the 70% aim (run grid-r3). Sign-off's release run leaves the density
  rules out, so its verdict does not show them.
- The top's drop to the lanes at the peak load is 0.803% against its 0.9%
  share, and the flat check's worst hold at the fast corner is +0.034 ns
  (an input register of the `ds_` port), against the ECO stage's aim of
  +0.03 ns; both pass with little to spare.
- Sign-off's RTL check of the top passes with a note that 144 of its 15,073
  compare points (bits of the magnitude squarers) rest on random cycles
  rather than a proof.
- Density: both levels are delivered unfilled, and their metal layers are
  under the kit's minimum density until the chip's fill, which is the
  integrator's (doc/integration.rst). A tested reference fill
  (`make fill`) leaves Activ's global 35% unmet, since the rows are full of
  filler cells.
- Mutant survivors within the bars: three at the top and five in the lane after
  the new tests, each with its reason in runs/bench-r2.rst.
- The stuck-at patterns are simulated without delays and with a stand-in for
  the SRAMs (runs/atpg-sim-r1.rst).
- The SRAMs, and at the top the lanes, are black boxes in DRC and LVS.

## Targets and results

Figures are from run release-1.4 (sign-off and the own checks, commit
24c7230) unless a row names another run. The peak load is the workload
run's stress stimulus over its full-traffic window (the specification's
section on it).

| target | limit | rgc_lane | rgc_top |
|---|---|---|---|
| clock | 136.53 MHz (7.324 ns) | met | met |
| setup, slow corner, 5% OCV, 0.22 ns uncertainty | >= 0 | +0.834 ns | +0.472 ns (flat +0.511 ns) |
| hold, fast corner, 0.05 ns uncertainty | >= 0 (ECO aim +0.03) | +0.118 ns | +0.101 ns (flat +0.034 ns) |
| shift-mode setup of the reset bypass into the lanes, flat | >= 0 (aim +0.5) | | +1.317 ns or more (the worst shift-mode path is +1.317 ns; was +0.233 ns in run signoff-r3) |
| port budgets (us 2.9, ds 3.3, res 3.7, reg 9 ns) | met | met | met |
| clock insertion, flat | <= 5.1 ns | | 2.794 ns |
| clock skew, flat over 12,107 registers | <= 0.7 ns | | 0.468 ns |
| clock trunks | >= 2x minimum width | | 8 nets, none narrower |
| latency, downstream sample to residual | <= 16 cycles | | 16 (RTL and final netlist) |
| throughput | 4 samples a clock | | 4.000 residuals a clock |
| table update rate | 1 a clock | | 1.000 (from the UPDATES register) |
| power at the peak load (stress stimulus, full-traffic window) | | 68.1 mW | 390.6 mW with the four lanes |
| static IR drop at peak | lane 0.6%, top 0.9% | 0.071% (VDD), 0.119% (VSS) | 0.803% (VDD), 0.546% (VSS) |
| IR drop at 1.25 x peak, both levels | <= 2% | | 1.093% (VDD), 0.831% (VSS) |
| current density, supply wires and vias, 1.25 x peak | <= 60% of LEF DC limit | 46.6% of it | 78.5% (TopMetal2 of a tap); Metal1 59.5% (cell pin), rails 47.0% (aim 70%; 56.8% on a second placement at density 0.72, run grid-r3) |
| start utilization | 52% | 52.0% | 52.0% (band) |
| outline | fixed at RTL freeze | 1,520 x 824.04 um | die 3,160 x 2,230.2 um, band 502.12 um |
| cells, placed | about 17,000 a lane, 16,000 top, 84,000 | 16,631 | 26,337; 92,861 in all |
| SRAMs | 20 | 4 | 4 master; 20 in all |
| scan | full scan, 12 chains | 2 chains of 993/994 | 3 x 1,366-1,367 on clk, 82 on reg_clk; all shift |
| stuck-at test coverage (lane run atpg-r2, top release-1.4) | aim 95% | 98.11%, 913 patterns | 97.70%, 1,629 patterns |
| memory BIST | all 20 SRAMs | passes and detects injected faults on each memory and port, on RTL and final netlists | same, master copy |
| DRC, LVS | clean | 0, clean | 0, clean |
| extra DRC rules, strict antenna deck | clean | 0 markers; no ratio over 200 | 0 markers on the tops of releases 1.2, 1.3 (run decks-r3) and 1.4 (run release-1.4; release 1.0's 33 um straps had 78 of Slt.c.TM2, run decks-r2); strict antenna deck: no gate over its limits |
| TopMetal2 global density | <= 70% | | 76.5% (83.4% on release 1.0) |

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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the lane through placement with layout checks, equivalence, early sign-off and floorplan checks; the lane to its views through the ECO stage, then the top through placement with its early sign-off, layout and floorplan checks; the four-state reset check |
| `make lane-final`, `make top-final` | each level to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage on the routed layout: sign-off's extraction, timing in every mode, and a hold repair with an incremental route where hold is short |
| `make lane-handoff`, `make handoff` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, plain SDC per mode and corner, MANIFEST |
| `make signoff` | every level from a clean build to GDS, ECO stage included, `signoff run` on the lane and the top, and the project's own checks (`SIGNOFF_ARGS=--release` for a release) |
| `make checks`, `make check-power` | flat timing, clock insertion and skew, trunk widths, scan shift, IR and current density at 1.25 times peak, TopMetal2 spacing, latency and update rate on the final netlist |
| `make handoff-check` | reads the hand-off with the kit alone in OpenSTA, OpenROAD and KLayout (`handoff-check-bad` shows it failing on two damaged copies) |
| `make atpg` | stuck-at patterns and coverage of both levels in scan mode, with the pattern check (`atpg-bad` shows the check failing) |
| `make atpg-sim` | the stuck-at patterns of both levels loaded, captured and unloaded through the chains in the simulator with the kit's cell models (`atpg-sim-bad` shows it failing on a built-in fault and on an inverted expected bit) |
| `make decks`, `make antenna-strict`, `make density`, `make fill` | the kit's extra DRC rules, the strict antenna deck, the density rules, and the reference fill |
| `make workload-compare` | sign-off's power under each stimulus of the workload run |
| `make paths-record PATHS_RUN=NAME` | the worst-path excerpts of the last sign-off runs and the flat check |
| `make model` | the Murphi model of table coherence (outside CI; needs the `rumur` package) |

Run records are in [runs/](runs/).
