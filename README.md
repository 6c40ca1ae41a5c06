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

## Status: release 1.5

This is release 1.5. It was built from a clean checkout of commit bae8e35
with `make signoff SIGNOFF_ARGS=--record`, which passed every sign-off check
and every one of the project's own checks ("make signoff: signed off"), and
`signoff run --release` then gave SIGNOFF PASS for `rgc_lane` and then for
`rgc_top` (run release-1.5, [runs/release-1.5.rst](runs/release-1.5.rst)).
The specification now shares the 2% drop limit at 1.25 times peak as 1.2% for
the top and 0.3% for a lane at peak (0.9% and 0.6% before). Release 1.5 uses
the top's larger share to narrow its TopMetal2 straps over the lanes from
30 um to 20 um, and the channel pair from 15 um to 10 um, as the floorplan
document derives: the kit's density deck now gives TopMetal2 52.1% of the
top's die, against TM2.d's 70% (76.5% in release 1.4). The straps are
narrowed in the final stage on the routed layout, since every grid built in
the floorplan moved the placement (run grid-r4), so the netlist, placement,
routing and timing are those of release 1.4. The top's drop at peak is
0.908% (VDD) and 0.739% (VSS) against 1.2%, and the worst Metal1 share at
1.25 times peak is 65.0% on the release layout and 66.5% on a second
placement at density 0.72, within the 70% aim. Releases 1.4
(runs/release-1.4.rst) and earlier are superseded. The hand-off's checksum
list is [runs/release-1.5.sha256](runs/release-1.5.sha256).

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
  layout and on a second placement, run grid-r4), TopMetal2 spacing, latency
  and update rate on the final netlists.
- TopMetal2's global density at the top, within the kit's window (run
  release-1.5).
- The stricter antenna deck on both levels (release 1.5's top, run
  release-1.5), the kit's extra DRC rules on the lane (run decks-r1) and on
  the tops of releases 1.2 to 1.5 (runs decks-r3, release-1.4 and
  release-1.5), the density rules run and recorded (runs/decks-r1.rst, run
  release-1.5), stuck-at scan coverage (runs/atpg-r1.rst, run atpg-r2 on the
  lane's netlist, release-1.4 on the top's, which release 1.5 keeps unchanged)
  and the patterns shifted through the chains in the simulator with the kit's
  cell models (runs/atpg-sim-r1.rst, run release-1.4), and the standalone
  hand-off constraints with a check of the hand-off as the integrator reads it
  (`make handoff-check`, all 226 items on the release's hand-off).

Open, each with its reason:

- The flat check's worst hold at the fast corner is +0.033 ns (an input
  register of the `ds_` port), against the ECO stage's aim of +0.03 ns; it
  passes with little to spare.
- The TopMetal2 of the middle north `VDD` tap, where it meets the channel's
  narrowed strap, carries 87.0% of the derated current limit at 1.25 times
  peak (78.5% in release 1.4): under the limit, with less to spare.
- The drop analysis moves with how the straps are cut into shapes: keeping
  each strap at its old width for 20 um at its ends, which only adds metal,
  moved a third of the share from `VDD` to `VSS` and raised the worst Metal1
  share to 75.1% (run grid-r4). The release draws each strap as one shape,
  as the earlier releases did, and its figures are the solver's for that
  shape.
- Sign-off's RTL check of the top passes with a note that 144 of its 15,073
  compare points (bits of the magnitude squarers) rest on random cycles
  rather than a proof.
- Density: both levels are delivered unfilled, and their lower metal layers
  are under the kit's minimum density until the chip's fill, which is the
  integrator's (doc/integration.rst). A tested reference fill (`make fill`)
  leaves Activ's global 35% unmet, since the rows are full of filler cells.
- Mutant survivors within the bars: three at the top and five in the lane after
  the new tests, each with its reason in runs/bench-r2.rst.
- The stuck-at patterns are simulated without delays and with a stand-in for
  the SRAMs (runs/atpg-sim-r1.rst).
- The SRAMs, and at the top the lanes, are black boxes in DRC and LVS.

## Targets and results

Figures are from run release-1.5 (sign-off and the own checks, commit
bae8e35) unless a row names another run. The peak load is the workload
run's stress stimulus over its full-traffic window (the specification's
section on it).

| target | limit | rgc_lane | rgc_top |
|---|---|---|---|
| clock | 136.53 MHz (7.324 ns) | met | met |
| setup, slow corner, 5% OCV, 0.22 ns uncertainty | >= 0 | +0.834 ns | +0.472 ns (flat +0.511 ns) |
| hold, fast corner, 0.05 ns uncertainty | >= 0 (ECO aim +0.03) | +0.118 ns | +0.101 ns (flat +0.033 ns) |
| shift-mode setup of the reset bypass into the lanes, flat | >= 0 (aim +0.5) | | +1.317 ns or more (the worst shift-mode path is +1.317 ns; was +0.233 ns in run signoff-r3) |
| port budgets (us 2.9, ds 3.3, res 3.7, reg 9 ns) | met | met | met |
| clock insertion, flat | <= 5.1 ns | | 2.794 ns |
| clock skew, flat over 12,107 registers | <= 0.7 ns | | 0.468 ns |
| clock trunks | >= 2x minimum width | | 8 nets, none narrower |
| latency, downstream sample to residual | <= 16 cycles | | 16 (RTL and final netlist) |
| throughput | 4 samples a clock | | 4.000 residuals a clock |
| table update rate | 1 a clock | | 1.000 (from the UPDATES register) |
| power at the peak load (stress stimulus, full-traffic window) | | 68.1 mW | 390.6 mW with the four lanes |
| static IR drop at peak | lane 0.3%, top 1.2% | 0.071% (VDD), 0.119% (VSS) | 0.908% (VDD), 0.739% (VSS) |
| IR drop at 1.25 x peak, both levels | <= 2% | | 1.224% (VDD), 1.073% (VSS) |
| current density, supply wires and vias, 1.25 x peak | <= 60% of LEF DC limit | 46.6% of it | 87.0% (TopMetal2 of a tap); Metal1 65.0% (cell pin), rails 53.7% (aim 70%; 66.5% on a second placement at density 0.72, run grid-r4) |
| start utilization | 52% | 52.0% | 52.0% (band) |
| outline | fixed at RTL freeze | 1,520 x 824.04 um | die 3,160 x 2,230.2 um, band 502.12 um |
| cells, placed | about 17,000 a lane, 16,000 top, 84,000 | 16,631 | 26,337; 92,861 in all |
| SRAMs | 20 | 4 | 4 master; 20 in all |
| scan | full scan, 12 chains | 2 chains of 993/994 | 3 x 1,366-1,367 on clk, 82 on reg_clk; all shift |
| stuck-at test coverage (lane run atpg-r2, top release-1.4, same netlist) | aim 95% | 98.11%, 913 patterns | 97.70%, 1,629 patterns |
| memory BIST | all 20 SRAMs | passes and detects injected faults on each memory and port, on RTL and final netlists | same, master copy |
| DRC, LVS | clean | 0, clean | 0, clean |
| extra DRC rules, strict antenna deck | clean | 0 markers; no ratio over 200 | 0 markers on the tops of releases 1.2 to 1.5 (runs decks-r3, release-1.4 and release-1.5; release 1.0's 33 um straps had 78 of Slt.c.TM2, run decks-r2); strict antenna deck: no gate over its limits |
| TopMetal2 global density (kit's deck) | 25% to 70% (aim 65% or less) | | 52.1% (76.5% on release 1.4, 83.4% on release 1.0) |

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
