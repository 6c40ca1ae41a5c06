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

## Status: release 2.0

This is release 2.0. It was built from a clean checkout of commit 3bd2551
with `make signoff SIGNOFF_ARGS=--record`, which passed every sign-off check
and every one of the project's own checks ("make signoff: signed off"), and
`signoff run --release` then gave SIGNOFF PASS for `rgc_lane` and then for
`rgc_top` (run release-2.0, [runs/release-2.0.rst](runs/release-2.0.rst)).

Release 2.0 has release 1.6's function: the same RTL, now in `rtl/`, with
`OVERRANGE` at 0x28 and `ID` revision 2. Release 1.6 had added the counter as
a functional ECO on release 1.5's routed top and kept its sources in a patch
beside the frozen RTL; release 2.0 takes those sources into `rtl/`, `model/`
and `tb/` byte for byte and lays the top out again from them, so the shipped
layout and the sources that a team simulates are the same. The top's
TopMetal2 grid is built once, in the floorplan, at 20 um over the lanes and
10 um for the channel pair, and the layout is placed, routed and timed with
it; release 1.6 built wider straps and narrowed them on the routed layout.
TopMetal1 straps now run along every rail of the band, with extra via stacks
next to the lanes' port groups, which keeps the worst Metal1 share at
56.8% on the release placement and 66.0% on a second placement at density
0.72 (run grid-r5). The lanes and their views are release 1.6's (checksums,
and the GDS by KLayout's layout comparison), and the top's outline, pins and
taps are release 1.6's (its LEF abstract compared with release 1.6's). The
hand-off's checksum list is [runs/release-2.0.sha256](runs/release-2.0.sha256).
Release 1.6 (runs/release-1.6.rst) and earlier are superseded.

Closed:

- Function: 12 bench runs at the top and 7 at the lane on RTL and netlists,
  coverage, mutants, the four-state reset check, memory BIST over all 20
  SRAMs with faults rotated over every memory and port, equivalence,
  structure, crossings, all on the sources in `rtl/`. The bench drives the
  residual to both ends of its range in every lane and component and checks
  every `OVERRANGE` read against the model, in mid-traffic, on the first
  cycle after each reset and across each reset.
- Timing in every mode at the slow and fast corners, clocks, electrical
  limits, and flat timing over both levels; the ECO stages repair hold on the
  routed layouts against sign-off's own parasitics.
- Layout: placement, grid, routing, antennas, static IR at the peak load,
  DRC and LVS at both levels; trunk widths, flat clock insertion and skew,
  scan shift through all 12 chains, IR drop and current density at 1.25
  times peak (the worst Metal1 share within the 70% aim on two placements),
  TopMetal2 spacing, latency and update rate on the final netlists.
- The grid is defined once: the floorplan builds it at the widths that the
  floorplan document derives, with no change after routing.
- TopMetal2's global density at the top, within the kit's window
  (52.30% by the kit's density deck, run release-2.0).
- The stricter antenna deck and the kit's extra DRC rules on the release's
  top (run release-2.0) and on the lane (runs decks-r1 and release-1.5, the
  same lane), the density rules run and recorded, stuck-at scan coverage of
  the top's netlist (97.74%, 1,783 patterns) with its patterns shifted through all 12 chains
  in the simulator with the kit's cell models (ATPG SIM PASS), and the
  standalone hand-off constraints with a check of the hand-off as the
  integrator reads it (`make handoff-check`, all 226 items on the release's
  hand-off).

Open, each with its reason:

- Flat shift-mode setup is +0.976 ns, under the +1.0 ns aimed at for this
  release (+1.297 ns in release 1.6) and above the specification's zero. The
  worst path runs from `rst_n` at the south-west corner through the
  synchronizer bypass to a `res_` register's reset pin in the east port
  column, about 3 mm through the repair's buffer chain. A tighter bound in
  the flow's constraints and a setup repair in the ECO stage each moved the
  loss onto other paths of the shared reset tree (run grid-r5).
- `OVERRANGE`'s wrap at 2^32 is not tested: the bench reaches 4,458 at most
  and cannot preload the count without a test-only path, which the design
  does not have, so bits 13 to 31 never rise in simulation. The bench also
  checks a read against the window between request and acknowledge, which
  the specification leaves free, so a count one edge early or late would
  pass it.
- The drop analysis moves with how the straps are cut into shapes (run
  grid-r4); the release draws each strap as one shape, as the earlier
  releases did, and its figures are the solver's for that shape.
- Sign-off's RTL check of the top passes with a note that 145 of its 15,181
  compare points (bits of the magnitude squarers) rest on random cycles
  rather than a proof.
- Density: both levels are delivered unfilled, and their lower metal layers
  are under the kit's minimum density until the chip's fill, which is the
  integrator's (doc/integration.rst). A tested reference fill (`make fill`)
  leaves Activ's global 35% unmet, since the rows are full of filler cells.
- Mutant survivors within the bars: three at the top and five in the lane,
  each with its reason in runs/bench-r2.rst (at the top the same three,
  numbered 25, 31 and 92 in the current draw).
- The stuck-at patterns are simulated without delays and with a stand-in for
  the SRAMs (runs/atpg-sim-r1.rst).
- The SRAMs, and at the top the lanes, are black boxes in DRC and LVS.
- The grid was judged on two placements of one netlist (run grid-r5).

## Targets and results

Figures are from run release-2.0 (sign-off and the own checks, commit
3bd2551) unless a row names another run. The peak load is the workload
run's stress stimulus over its full-traffic window (the specification's
section on it).

| target | limit | rgc_lane | rgc_top |
|---|---|---|---|
| clock | 136.53 MHz (7.324 ns) | met | met |
| setup, slow corner, 5% OCV, 0.22 ns uncertainty | >= 0 (release aim +0.35) | +0.834 ns | +0.573 ns (flat +0.562 ns) |
| hold, fast corner, 0.05 ns uncertainty | >= 0 (aim +0.05 a level, +0.03 flat) | +0.118 ns | +0.116 ns (flat +0.066 ns) |
| shift-mode setup, flat | >= 0 (release aim +1.0) | | +0.976 ns on the reset bypass into the east port column (open; +1.297 ns in release 1.6) |
| port budgets (us 2.9, ds 3.3, res 3.7, reg 9 ns) | met | met | met |
| clock insertion, flat | <= 5.1 ns | | 2.945 ns |
| clock skew, flat over 12,143 registers | <= 0.7 ns (aim 0.55) | | 0.426 ns |
| clock trunks | >= 2x minimum width | | 8 nets, none narrower |
| latency, downstream sample to residual | <= 16 cycles | | 16 (RTL and final netlist) |
| throughput | 4 samples a clock | | 4.000 residuals a clock |
| table update rate | 1 a clock | | 1.000 (from the UPDATES register) |
| power at the peak load (stress stimulus, full-traffic window) | | 68.1 mW | 389.8 mW with the four lanes |
| static IR drop at peak | lane 0.3%, top 1.2% | 0.071% (VDD), 0.119% (VSS) | 0.870% (VDD), 0.670% (VSS) |
| IR drop at 1.25 x peak, both levels | <= 2% | | 1.177% (VDD), 0.987% (VSS) |
| current density, supply wires and vias, 1.25 x peak | <= 60% of LEF DC limit | 46.6% of it | 83.7% (TopMetal2 of a tap, release aim 87.0%); Metal1 56.8% (cell pin), rails 39.9% (aim 70%; 66.0% on a second placement at density 0.72, run grid-r5) |
| start utilization | 52% | 52.0% | 52.0% (band) |
| outline | fixed at RTL freeze | 1,520 x 824.04 um | die 3,160 x 2,230.2 um, band 502.12 um |
| cells, placed | about 17,000 a lane, 16,000 top, 84,000 | 16,631 | 27,263; 93,787 in all |
| SRAMs | 20 | 4 | 4 master; 20 in all |
| scan | full scan, 12 chains | 2 chains of 999/1,000 | 3 x 1,382-1,383 on clk, 82 on reg_clk; all shift |
| stuck-at test coverage (lane run atpg-r2) | aim 95% | 98.11%, 913 patterns | 97.74%, 1,783 patterns |
| memory BIST | all 20 SRAMs | passes and detects injected faults on each memory and port, on RTL and final netlists | same, master copy |
| DRC, LVS | clean | 0, clean | 0, clean |
| extra DRC rules, strict antenna deck | clean | 0 markers; no ratio over 200 | 0 markers on the tops of releases 1.2 to 2.0 (runs decks-r3, release-1.4 to release-2.0; release 1.0's 33 um straps had 78 of Slt.c.TM2, run decks-r2); strict antenna deck: no gate over its limits |
| TopMetal2 global density (kit's deck) | 25% to 70% (aim 65% or less) | | 52.30% (52.13% on release 1.6, 76.5% on release 1.4) |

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
| `make signoff` | every level from a clean build to GDS, both ECO stages included, `signoff run` on the lane and the top, and the project's own checks (`SIGNOFF_ARGS=--release` for a release) |
| `make checks`, `make check-power` | flat timing, clock insertion and skew, trunk widths, scan shift, IR and current density at 1.25 times peak, TopMetal2 spacing, latency and update rate on the final netlist |
| `make handoff-check` | reads the hand-off with the kit alone in OpenSTA, OpenROAD and KLayout (`handoff-check-bad` shows it failing on two damaged copies) |
| `make atpg` | stuck-at patterns and coverage of both levels in scan mode, with the pattern check (`atpg-bad` shows the check failing) |
| `make atpg-sim` | the stuck-at patterns of both levels loaded, captured and unloaded through the chains in the simulator with the kit's cell models (`atpg-sim-bad` shows it failing on a built-in fault and on an inverted expected bit) |
| `make decks`, `make antenna-strict`, `make density`, `make fill` | the kit's extra DRC rules, the strict antenna deck, the density rules, and the reference fill |
| `make workload-compare` | sign-off's power under each stimulus of the workload run |
| `make paths-record PATHS_RUN=NAME` | the worst-path excerpts of the last sign-off runs and the flat check |
| `make model` | the Murphi model of table coherence (outside CI; needs the `rumur` package) |

Run records are in [runs/](runs/).
