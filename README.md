# Displacement and strain estimator

`dse` is the phase-based displacement and strain estimator of a handheld
ultrasound imaging ASIC. It takes two lanes of beamformed RF, mixes each to
complex baseband, tracks the phase shift between the current and the previous
frame in overlapping 16-sample windows, and returns a displacement, a strain
and a quality value for every window, exactly 640 cycles after the window's
last RF sample. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, for
133 MHz on clk_dsp, with an AHB-Lite configuration port on a 66.7 MHz clock
(hclk).

![Placed layout](runs/placed.png)

The design is described in `doc/specification.rst` (function, schedule,
memories), `doc/interface.rst` (ports and registers), `doc/floorplan.rst`
(outline, SRAMs, pins, grid, scan and clock tree), `doc/integration.rst`
(what the chip must provide) and `doc/design_review.rst` (the review findings
and what covers each). `runs/README.rst` lists the flow runs.

## Status

Revision A is not signed off. The RTL, its testbench and the flow through
the clock tree are in place, and the figures below come from them. Routing,
GDS and a whole sign-off run have not been done yet. The open items are the
setup timing of the tracker's CORDIC step at placement and the cell count,
which is well above the plan's estimate.

| Target | Measured | Source |
|---|---|---|
| clk_dsp 7.52 ns at slow_1p08V_125C, 5% OCV, 0.23 ns uncertainty | WNS −1.24 ns at detailed placement before repair; −0.26 ns (TNS −0.97 ns, 11 endpoints in the tracker) after the clock tree and repair, placement parasitics; not met | run 06, RTL 51fd7f4 |
| hclk 14.99 ns | WNS +2.07 ns after the clock tree | run 06 |
| Hold, 50 ps, slow and fast | +0.093 ns (slow), +0.050 ns (fast) after the clock tree, SRAM clock lead and hold repair; not yet measured after routing | run 06 |
| One result per lane every 96 cycles | 96 cycles (`FIGURE cycles_per_result`) | bench `test=workload`, `make ci` on 6e90659 |
| Result latency fixed, at most 1,000 cycles | 640 cycles in every run, spread 0 | bench, all 12 runs, `make ci` on 6e90659 |
| About 31,000 placed cells (ceiling 62,000, synthesis at most 93,000 logic cells) | 85,823 logic cells after synthesis, 97,094 placed cells; above the plan | run 06, RTL 51fd7f4 |
| 2:1 outline from 52% utilization | 2,689.44 × 1,344.72 µm, 52.0% at the floorplan | run 06, `make check-floorplan` |
| Signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | set in the flow and the grid script; not routed yet | `make check-floorplan` |
| Static IR drop within 3% per rail | not measured yet | |
| Coverage 90% of lines and branches | 100% of lines, 99.4% of branches | `make ci` on 6e90659 |
| Mutants 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | `make ci` on 6e90659 |

The cell count is about 2.7 times the plan's estimate. The plan counted about
700 cells for a 16x16 multiplier, while one takes about 1,300 cells in this
library, and the design has about 20 of them (six split products and four
squares in the correlator, the decimators, mixers and estimators). The
decimator runs at the smallest accepted length, 16 taps, for that reason.

## Tools

The flow needs the installed IHP SG13G2 PDK, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.

## Test command

    make ci

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check and its
planted fault, the flow through global placement, `signoff run --early` on
the placed database, and the floorplan check and its planted fault. It ends
with a line of passed and failed steps.

Other targets: `make bench` (all bench runs), `make xcheck`, `make
model-test`, and the flow stages `make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make final`.
