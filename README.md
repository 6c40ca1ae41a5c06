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
are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are signed off: run signoff-r3 of `make signoff`, from a
clean build at commit f27d59a, gave SIGNOFF PASS for `rgc_lane` and
`rgc_top`, and every one of the project's own checks passed (see
[runs/signoff-r1.rst](runs/signoff-r1.rst), whose layout signoff-r3
rebuilt). RTL is frozen at this commit, with the outlines in the table
below.

What is closed and what is open:

- Closed: function (12 bench runs, coverage, mutants), equivalence,
  structure, crossings, timing in every mode at both corners, clocks,
  electrical limits, placement, grid, routing, antennas, power, static IR,
  DRC and LVS at both levels; flat timing, flat clock insertion and skew,
  trunk widths, scan shift, IR and current density at 1.25 times peak,
  TopMetal2 spacing, and latency and update rate on the final netlist. The
  SDCs set no slew limit on clock paths, so sign-off's clock-pin slew check
  (150 ps at typical) is the only one that applies.
- Not run: the kit's extra DRC rules (sign-off leaves them out of a block of
  over 10,000 cells; they run at a release), the density rules and fill, and
  the stricter antenna deck that the tool notes describe for hardened-block
  inputs. The SRAMs and the lanes are black boxes in the top's DRC and LVS.
- Thin margins: flat shift-mode setup of the reset through the test bypass
  into the lanes (+0.233 ns), hold at the top (+0.022 ns), and the worst
  Metal1 rail in the hub at 81.5% of the derated current limit, which moved
  to 112% in a trial that only fenced the port registers (top-r9).
- Deviation from the plan: the port registers are placed in the hub and the
  strips, not in the 200 um columns at the band's ends; fencing them there
  kept sign-off but broke the two thin margins above, so it was taken out.
- Mutant survivors (all bars met): four at the top and five in the lane,
  each explained in [runs/bench-r1.rst](runs/bench-r1.rst).

## Targets and results

Figures are from run signoff-r3 (sign-off and own checks) and the
workload run of the bench, at commit f27d59a.

| target | limit | rgc_lane | rgc_top |
|---|---|---|---|
| clock | 136.53 MHz (7.324 ns) | met | met |
| setup, slow corner, 5% OCV, 0.22 ns uncertainty | >= 0 | +0.862 ns | +0.278 ns (flat +0.207 ns) |
| hold, fast corner, 0.05 ns uncertainty | >= 0 | +0.063 ns | +0.022 ns (flat +0.016 ns) |
| port budgets (us 2.9, ds 3.3, res 3.7, reg 9 ns) | met | half period each side | met |
| clock insertion, flat | <= 5.1 ns | | 2.578 ns |
| clock skew, flat over 12,047 registers | <= 0.7 ns | | 0.233 ns |
| clock trunks | >= 2x minimum width | | 8 nets, none narrower |
| latency, downstream sample to residual | <= 16 cycles | | 16 (RTL and final netlist) |
| throughput | 4 samples a clock | | 4.000 residuals a clock |
| table update rate | 1 a clock | | 1.000 (from the UPDATES register) |
| static IR drop at peak | lane 0.6%, top 0.9% | 0.069% | 0.809% (VDD), 0.630% (VSS) |
| IR drop at 1.25 x peak, both levels | <= 2% | | 1.075% (VDD), 0.874% (VSS) |
| current density, supply wires and vias | <= 60% of LEF DC limit | 33.6% of it | 81.5% of it |
| start utilization | 52% | 52.0% | 52.0% (band) |
| outline | fixed at RTL freeze | 1,520 x 824.04 um | die 3,160 x 2,230.2 um, band 502.12 um, hub 1,302.2 um |
| cells, placed | about 17,000 a lane, 16,000 top, 84,000 | 16,177 | 24,237; 88,945 in all |
| SRAMs | 20 | 4 | 4 master; 20 in all |
| scan | full scan, 12 chains | 2 chains of 993/994 | 3 x 1,366-1,367 on clk, 82 on reg_clk; all shift |
| memory BIST | all 20 SRAMs | passes and detects injected faults in gate-level runs of the final netlist | same, master copy |
| DRC, LVS | clean | 0, clean | 0, clean |
| power at the workload | | 52.7 mW | 300.8 mW |

The taps, at the die edge on TopMetal2, are VDD at x = 506.67, 1,560 and
2,613.33 um on the north edge and 770 and 2,350 um on the south edge, with
each VSS tap 40 um east of its VDD tap. The floorplan document derives the
sizes.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, the IHP SG13G2 kit and the
project's synthesis, layout, simulation and equivalence tools, which are
listed with their versions and steps in [tools/README.rst](tools/README.rst).
Make `build/` a link to a scratch folder before the first run.

Test command (what CI runs):

    make ci

| target | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the lane through placement with layout checks, equivalence, early sign-off and floorplan checks; the lane's views, then the top through placement with its early sign-off, layout and floorplan checks; the four-state reset check (about 6 minutes from a clean clone) |
| `make lane-final`, `make top-final` | each level to GDS |
| `make lane-handoff`, `make handoff` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every level from a clean build to GDS, `signoff run` on the lane and the top, and the project's own checks |
| `make checks`, `make check-power` | flat timing, clock insertion and skew, trunk widths, scan shift, IR and current density at 1.25 times peak, TopMetal2 spacing, latency and update rate on the final netlist |
| `make model` | the Murphi model of table coherence (outside CI; needs the `rumur` package) |

Run records are in [runs/](runs/).
