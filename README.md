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

## Status: release 2.2, not signed off

This is release 2.2. It was built from a clean checkout of commit a2b6778
with `make signoff SIGNOFF_ARGS=--record`, and `signoff run --release` then
gave SIGNOFF PASS for `rgc_lane` and then for `rgc_top` (run release-2.2,
[runs/release-2.2.rst](runs/release-2.2.rst)).
`make signoff` does not sign the release off: two of the project's own
checks, `check-crosstalk` and `check-noise`, still fail and stand in
`signoff/pending` with their figures and causes, so it ends "not signed
off, 2 open".

Release 2.2 takes up both checks again (run crosstalk-r2). The checks were
made sound first. The crosstalk check applies its factors only where two
nets' switching windows overlap, counts the port budgets from the reference
register's nominal arrival, and times the top by a late and an early
crosstalk view of the lane; the noise check judges each of the 45
characterized points with that point's holding resistances, margins and
noise rejection curves, at the coupling site and with switching windows.
Then the layout was changed at the causes that the paths showed: every
transition is held to 1.0 ns at the slow corner in both levels' constraints,
also with the coupling at twice its value; long data nets are routed at
twice the spacing; the top's clock tree takes drive 4 to 16 only; the top's
repairs keep 0.9 ns of setup in hand; and the ECO stage times the lanes by
their crosstalk views and repairs transitions against the check's late
parasitics. Every setup now passes under the crosstalk check, at the lane,
the top and flat, where release 2.1 missed by 0.414 ns at the top and 1.071
ns flat; hold misses only at the down-stream input registers. The noise
check's count did not fall. The RTL and the function are release 2.1's. Both
levels were laid out again, so the hand-off is new (checksums in
[runs/release-2.2.sha256](runs/release-2.2.sha256)), and the lane's folder
now holds its four crosstalk views; the outlines and pins of both levels
are release 2.1's (LEF abstracts compared line for line outside the
obstructions and antenna figures). Release 2.1 (runs/release-2.1.rst) and
earlier are superseded.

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
  limits with every transition within 1.0 ns, and flat timing over both
  levels; flat shift-mode setup +1.427 ns, above the +1.0 ns aim. The ECO
  stages repair transitions, setup and hold on the routed layouts against
  the crosstalk check's parasitics, the top with the lanes' crosstalk views.
- Crosstalk timing, setup at every level and flat, and hold in the lane and
  at every register but the down-stream input registers (`make
  check-crosstalk`, with coupling at twice its value for late arrivals and
  without it for early ones where two nets' switching windows overlap):
  setup +0.351 ns in the lane, +0.106 ns at the top and flat; lane hold
  +0.126 and +0.053 ns (slow and fast corner).
- Layout: placement, grid, routing, antennas, static IR at the peak load,
  DRC and LVS at both levels; trunk widths, flat clock insertion and skew,
  scan shift through all 12 chains, IR drop and current density at 1.25
  times peak, TopMetal2 spacing, latency and update rate on the final
  netlists.
- The grid is defined once: the floorplan builds it at the widths that the
  floorplan document derives, with no change after routing.
- TopMetal2's global density at the top, within the kit's window
  (52.30% by the kit's density deck, run release-2.2).
- The stricter antenna deck and the kit's extra DRC rules on both levels of
  the release, the density rules run and recorded, stuck-at scan coverage
  (98.21% of the lane's netlist with 915 patterns, 97.78% of the top's with
  1,779) with the patterns shifted through all 12 chains in the
  simulator with the kit's cell models (ATPG SIM PASS), and the standalone
  hand-off constraints and the lane's crosstalk views with a check of the
  hand-off as the integrator reads it (`make handoff-check`, all 230 items, with the crosstalk views' session
  as mended after the release in commit a682604).

Open, each with its reason:

- Crosstalk hold at the down-stream input registers (`check-crosstalk`, in
  `signoff/pending`): bits of `ds_port_data` miss by 0.032 ns at the top and
  by 0.219 ns flat at the slow corner (0.029 and 0.094 ns at the fast one).
  The port budgets count from the reference register's nominal arrival, and
  under coupling the port register's clock comes about 0.45 ns later. The
  ECO stage's repair times the ports by the reference pin itself, which
  there reads setup at 0 and hold at -0.4 ns together, so it adds no delay.
  A hold margin at the `ds_` inputs in the flow's repairs closed every hold
  in two later builds but lost the LMS delta path's setup (-0.160 ns at
  best), so it was not kept; timing the ECO repair with the check's port
  budgets needs one session a corner and was not made (run crosstalk-r2).
- Crosstalk noise (`check-noise`, in `signoff/pending`): judged at every
  characterized point with rejection curves, the coupling site and
  switching windows, 2,460 of 36,463 net levels of the lane and 12,129 of
  59,501 of the top are over their receivers' margins (worst glitch 0.70 of
  the supply). Charge sharing dominates: the victims' time constants far
  exceed the aggressors' edges, and the long nets carry 47% (lane) and 61%
  (top) of their capacitance as coupling. The check's own counts put most of
  these nets within reach of a holding driver four times stronger or of
  spacing that halves their coupling; neither was made for them. The
  rejection curves of the cells of drive 4 to 16 lie below their DC margins
  at 25 to 100 ps, measured into the lightest pin load with a 5 ps fall, and
  are taken as measured.
- The instant at which a register read through the asynchronous port samples
  `OVERRANGE` is free by the specification, within the read's window; the
  top's bench checks each read against that window, and the counter's own
  bench has no read port.
- The drop analysis moves with how the straps are cut into shapes (run
  grid-r4); the release draws each strap as one shape, as the earlier
  releases did, and its figures are the solver's for that shape.
- Sign-off's RTL check passes with notes that 147 of the top's 15,181 and
  244 of the lane's 7,260 compare points rest on random cycles rather than a
  proof (run release-2.2).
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
  grid-r5); releases 2.1 and 2.2 are further placements, and release 2.2's
  figures are below.
- The clock skew, 0.605 ns, is within the 0.7 ns limit and over the 0.55 ns
  aim (0.426 ns in release 2.0, 0.602 ns in release 2.1).

## Targets and results

Figures are from run release-2.2 (sign-off, the own checks and the decks on
a clean checkout of commit a2b6778) unless a row names another run. The
peak load is the workload run's stress stimulus over its full-traffic window
(the specification's section on it).

| target | limit | rgc_lane | rgc_top |
|---|---|---|---|
| clock | 136.53 MHz (7.324 ns) | met | met |
| setup, slow corner, 5% OCV, 0.22 ns uncertainty | >= 0 (release aim +0.35) | +0.929 ns | +0.706 ns (flat +0.716 ns) |
| hold, fast corner, 0.05 ns uncertainty | >= 0 (aim +0.05 a level, +0.03 flat) | +0.081 ns | +0.135 ns (flat +0.098 ns) |
| shift-mode setup, flat | >= 0 (release aim +1.0) | | +1.427 ns |
| transition, every net, slow corner | <= 1.0 ns (the constraints'), also with coupling x2 | met | met |
| setup with coupling (late x2, early x0 where windows overlap), slow corner | >= 0 | +0.351 ns | +0.106 ns, flat +0.106 ns |
| hold with coupling, slow / fast corner | >= 0 | +0.126 / +0.053 ns | -0.032 / -0.029 ns, flat -0.219 / -0.094 ns, all at `ds_port_data` (open, pending) |
| setup at coupling factor 3 where windows overlap (sensitivity, not a target) | | -0.635 ns | -1.568 ns, flat -1.747 ns |
| coupled noise under the receivers' margins, every characterized point | every net | 2,460 of 36,463 net levels over (open, pending) | 12,129 of 59,501 over (open, pending) |
| port budgets (us 2.9, ds 3.3, res 3.7, reg 9 ns) | met | met | met |
| clock insertion, flat | <= 5.1 ns | | 2.796 ns |
| clock skew, flat | <= 0.7 ns (aim 0.55) | | 0.605 ns (over the aim) |
| clock trunks | >= 2x minimum width | | 8 nets, none narrower, at 4x spacing |
| latency, downstream sample to residual | <= 16 cycles | | 16 (RTL and final netlist) |
| throughput | 4 samples a clock | | 4.000 residuals a clock |
| table update rate | 1 a clock | | 1.000 (from the UPDATES register) |
| power at the peak load (stress stimulus, full-traffic window) | | 68.9 mW | 393.0 mW with the four lanes |
| static IR drop at peak | lane 0.3%, top 1.2% | 0.068% (VDD), 0.090% (VSS) | 0.881% (VDD), 0.673% (VSS) |
| IR drop at 1.25 x peak, both levels | <= 2% | | 1.187% (VDD), 0.954% (VSS) |
| current density, supply wires and vias, 1.25 x peak | <= 60% of LEF DC limit | 56.8% of it (Metal1 cell pin), rails 51.0% | 84.8% (TopMetal2 of a tap, release aim 87.0%); Metal1 54.6% (cell pin), rails 34.1% (aim 70%) |
| start utilization | 52% | 52.0% | 52.0% (band) |
| outline | fixed at RTL freeze | 1,520 x 824.04 um | die 3,160 x 2,230.2 um, band 502.12 um |
| cells, placed | about 17,000 a lane, 16,000 top, 84,000 | 17,422 | 29,389; 99,077 in all |
| SRAMs | 20 | 4 | 4 master; 20 in all |
| scan | full scan, 12 chains | 2 chains of 999/1,000 | 3 x 1,382-1,383 on clk, 82 on reg_clk; all shift |
| stuck-at test coverage | aim 95% | 98.21%, 915 patterns | 97.78%, 1,779 patterns |
| memory BIST | all 20 SRAMs | passes and detects injected faults on each memory and port, on RTL and final netlists | same, master copy |
| DRC, LVS | clean | 0, clean | 0, clean |
| extra DRC rules, strict antenna deck | clean | 0 markers (2,079 s); strict antenna deck: no gate over its limits | 0 counted markers (3,123 s); 40 of M4.d uncounted, all within 2.5 um inside lane edges facing the band (19 in release 2.1); strict antenna deck: no gate over its limits |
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
| `make lane-handoff`, `make handoff` | hand-off views: GDS, LEF, Liberty per corner, the lane's late and early crosstalk views (`make lane-xtalk-views`), netlist, SPEF, plain SDC per mode and corner, MANIFEST |
| `make signoff` | every level from a clean build to GDS, both ECO stages included, `signoff run` on the lane and the top, and the project's own checks (`SIGNOFF_ARGS=--release` for a release) |
| `make checks`, `make check-power` | flat timing, crosstalk timing and noise, clock insertion and skew, trunk widths, scan shift, IR and current density at 1.25 times peak, TopMetal2 spacing, latency and update rate on the final netlist (`make check-crosstalk-unity` compares the crosstalk check at factor 1 with the flat check; `checks-bad`, `check-crosstalk-windows-bad` and `check-crosstalk-ports-bad` show each check failing on a bad input) |
| `make handoff-check` | reads the hand-off with the kit alone in OpenSTA, OpenROAD and KLayout (`handoff-check-bad` shows it failing on two damaged copies) |
| `make atpg` | stuck-at patterns and coverage of both levels in scan mode, with the pattern check (`atpg-bad` shows the check failing) |
| `make atpg-sim` | the stuck-at patterns of both levels loaded, captured and unloaded through the chains in the simulator with the kit's cell models (`atpg-sim-bad` shows it failing on a built-in fault and on an inverted expected bit) |
| `make decks`, `make antenna-strict`, `make density`, `make fill` | the kit's extra DRC rules, the strict antenna deck, the density rules, and the reference fill |
| `make workload-compare` | sign-off's power under each stimulus of the workload run |
| `make paths-record PATHS_RUN=NAME` | the worst-path excerpts of the last sign-off runs and the flat check |
| `make noise-cells`, `make noise-curves` | the cells' noise margins and holding resistances at every characterized point, and their noise rejection curves, in ngspice, written to `noise/` (`noise-cells-bad`, `noise-curves-bad`) |
| `make bench-lane`, `make test-overrange` | the lane's own bench, and the overrange counter's bench through its wrap (`test-overrange-bad` shows it failing on three broken copies) |
| `make model` | the Murphi model of table coherence (outside CI; needs the `rumur` package) |

Run records are in [runs/](runs/).
