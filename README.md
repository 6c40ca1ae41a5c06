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

## Status: release 1.6

This is release 1.6. It was built from a clean checkout of commit 1a0e4f9
with `make signoff SIGNOFF_ARGS=--record`, which passed every sign-off check
and every one of the project's own checks ("make signoff: signed off"), and
`signoff run --release` then gave SIGNOFF PASS for `rgc_lane` and then for
`rgc_top`, whose run includes the `frozen` check (run release-1.6,
[runs/release-1.6.rst](runs/release-1.6.rst)).

Release 1.6 adds one read-only register, `OVERRANGE` at 0x28, which counts
the residual components that clip at either end of their 14-bit range, and
changes the `ID` revision to 2 (0x52470202). The change is made as a
functional ECO on release 1.5's routed top, with the lanes untouched
([doc/flow.rst](doc/flow.rst), run eco-r2): `rtl/`, `model/` and `tb/` stay as
release 1.5 froze them, and `eco/overrange.patch` holds the new RTL, model and
bench cases, which make applies to a copy. The counter and a read override
are synthesized as modules of their own and joined to the base's synthesized
netlist and to its routed database by the same script; 351 cells are added
in free sites with every base cell locked, and only the nets that the ECO
joined are routed again. Sign-off's `frozen` check finds no base cell moved
or removed (379 added with the hold stage's, 2 of its hold cells resized),
and `equiv` and `rtl` tie the layout to the joined netlist and to the new
RTL. The lane's DEF, LEF, Liberty, netlist and parasitics have release 1.5's
checksums, and its GDS, whose writer stamps the date, has release 1.5's
layout by KLayout's layout comparison (run release-1.6). Timing stays
within 0.05 ns of release 1.5 in every mode and corner (top setup
+0.441 ns, was +0.472 ns; flat hold +0.052 ns, was +0.033 ns). Release 1.5 (runs/release-1.5.rst) and earlier
are superseded. The hand-off's checksum list is
[runs/release-1.6.sha256](runs/release-1.6.sha256).

Closed:

- Function: 12 bench runs at the top and 7 at the lane on RTL and netlists,
  coverage, mutants, the four-state reset check, memory BIST over all 20
  SRAMs with faults rotated over every memory and port, equivalence,
  structure, crossings. The bench drives the residual to both ends of its
  range in every lane and component and checks every `OVERRANGE` read
  against the model, in mid-traffic, on the first cycle after each reset and
  across each reset.
- The overrange ECO: `frozen` (ports, pins, pin order, outline, placement,
  and the clock tree but for the new sinks and buffers), `equiv` and `rtl`
  in the release run; chains 8 to 10 of 1,382, 1,382 and 1,383 flops.
- Timing in every mode at the slow and fast corners, clocks, electrical
  limits, and flat timing over both levels; the ECO stages repair hold on the
  routed layouts against sign-off's own parasitics.
- Layout: placement, grid, routing, antennas, static IR at the peak load,
  DRC and LVS at both levels; trunk widths, flat clock insertion and skew,
  scan shift through all 12 chains, IR drop and current density at 1.25
  times peak (the worst Metal1 share within the 70% aim), TopMetal2 spacing,
  latency and update rate on the final netlists.
- TopMetal2's global density at the top, within the kit's window
  (52.13% by the kit's density deck, run release-1.6).
- The stricter antenna deck and the kit's extra DRC rules on the release's
  top (run release-1.6) and on the lane (runs decks-r1 and release-1.5, the
  same lane), the density rules run and recorded, stuck-at scan coverage of
  the ECO's netlist (97.72%, 1,865 patterns) with its patterns shifted
  through all 12 chains in the simulator with the kit's cell models (ATPG
  SIM PASS), and the standalone hand-off constraints with a check of the
  hand-off as the integrator reads it (`make handoff-check`, all 226 items
  on the release's hand-off).

Open, each with its reason:

- `OVERRANGE`'s wrap at 2^32 is not tested: the bench reaches 4,458 at most
  and cannot preload the count without a test-only path, which the design
  does not have, so bits 13 to 31 never rise in simulation. The bench also
  checks a read against the window between request and acknowledge, which
  the specification leaves free, so a count one edge early or late would
  pass it.
- The TopMetal2 of the middle north `VDD` tap carries 87.0% of the derated
  current limit at 1.25 times peak: under the limit, with less to spare.
- The drop analysis moves with how the straps are cut into shapes (run
  grid-r4); the release draws each strap as one shape, as the earlier
  releases did, and its figures are the solver's for that shape.
- Sign-off's RTL check of the top passes with a note that 146 of its 15,181
  compare points (bits of the magnitude squarers) rest on random cycles
  rather than a proof.
- Density: both levels are delivered unfilled, and their lower metal layers
  are under the kit's minimum density until the chip's fill, which is the
  integrator's (doc/integration.rst). A tested reference fill (`make fill`)
  leaves Activ's global 35% unmet, since the rows are full of filler cells.
- Mutant survivors within the bars: three at the top and five in the lane,
  each with its reason in runs/bench-r2.rst (at the top the same three,
  numbered 25, 31 and 92 in release 1.6's draw); the draw's mutant in the new
  counter was caught.
- The stuck-at patterns are simulated without delays and with a stand-in for
  the SRAMs (runs/atpg-sim-r1.rst).
- The SRAMs, and at the top the lanes, are black boxes in DRC and LVS.
- The ECO stage was brought up on one placement of the base; its figures on
  a second placement were not taken.
- Release 1.6's hand-off MANIFEST names `top-final` as the target of the
  top's GDS, which `top-release` writes; the manifest script names it rightly
  from commit e83fe66 on.

## Targets and results

Figures are from run release-1.6 (sign-off and the own checks, commit
1a0e4f9) unless a row names another run. The peak load is the workload
run's stress stimulus over its full-traffic window (the specification's
section on it).

| target | limit | rgc_lane | rgc_top |
|---|---|---|---|
| clock | 136.53 MHz (7.324 ns) | met | met |
| setup, slow corner, 5% OCV, 0.22 ns uncertainty | >= 0 | +0.834 ns | +0.441 ns (flat +0.484 ns) |
| hold, fast corner, 0.05 ns uncertainty | >= 0 (ECO aim +0.03) | +0.118 ns | +0.121 ns (flat +0.052 ns) |
| shift-mode setup of the reset bypass into the lanes, flat | >= 0 (aim +0.5) | | +1.297 ns or more (the worst shift-mode path is +1.297 ns; +1.317 ns in release 1.5) |
| port budgets (us 2.9, ds 3.3, res 3.7, reg 9 ns) | met | met | met |
| clock insertion, flat | <= 5.1 ns | | 2.850 ns |
| clock skew, flat over 12,143 registers | <= 0.7 ns | | 0.521 ns |
| clock trunks | >= 2x minimum width | | 8 nets, none narrower |
| latency, downstream sample to residual | <= 16 cycles | | 16 (RTL and final netlist) |
| throughput | 4 samples a clock | | 4.000 residuals a clock |
| table update rate | 1 a clock | | 1.000 (from the UPDATES register) |
| power at the peak load (stress stimulus, full-traffic window) | | 68.1 mW | 390.8 mW with the four lanes |
| static IR drop at peak | lane 0.3%, top 1.2% | 0.071% (VDD), 0.119% (VSS) | 0.908% (VDD), 0.739% (VSS) |
| IR drop at 1.25 x peak, both levels | <= 2% | | 1.224% (VDD), 1.073% (VSS) |
| current density, supply wires and vias, 1.25 x peak | <= 60% of LEF DC limit | 46.6% of it | 87.0% (TopMetal2 of a tap); Metal1 65.0% (cell pin), rails 53.7% (aim 70%; 66.5% on a second placement of release 1.5 at density 0.72, run grid-r4) |
| start utilization | 52% | 52.0% | 52.0% (band) |
| outline | fixed at RTL freeze | 1,520 x 824.04 um | die 3,160 x 2,230.2 um, band 502.12 um |
| cells, placed | about 17,000 a lane, 16,000 top, 84,000 | 16,631 | 26,716; 93,240 in all |
| SRAMs | 20 | 4 | 4 master; 20 in all |
| overrange ECO on the routed top (sign-off's `frozen`) | no base cell moved or removed | | 0 moved, 0 removed; 379 added, 2 hold cells resized, 770 nets routed again |
| scan | full scan, 12 chains | 2 chains of 999/1,000 | 3 x 1,382-1,383 on clk, 82 on reg_clk; all shift |
| stuck-at test coverage (lane run atpg-r2) | aim 95% | 98.11%, 913 patterns | 97.72%, 1,865 patterns |
| memory BIST | all 20 SRAMs | passes and detects injected faults on each memory and port, on RTL and final netlists | same, master copy |
| DRC, LVS | clean | 0, clean | 0, clean |
| extra DRC rules, strict antenna deck | clean | 0 markers; no ratio over 200 | 0 markers on the tops of releases 1.2 to 1.6 (runs decks-r3, release-1.4, release-1.5 and release-1.6; release 1.0's 33 um straps had 78 of Slt.c.TM2, run decks-r2); strict antenna deck: no gate over its limits |
| TopMetal2 global density (kit's deck) | 25% to 70% (aim 65% or less) | | 52.13% (76.5% on release 1.4, 83.4% on release 1.0) |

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
| `make eco-source`, `make top-release` | release 1.6's sources (the frozen RTL, model and bench with eco/overrange.patch applied, in build/eco/source), and the overrange ECO on the routed top followed by its own hold stage ([doc/flow.rst](doc/flow.rst)) |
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
