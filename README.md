# Displacement and strain estimator

`dse` is the phase-based displacement and strain estimator of a handheld
ultrasound imaging ASIC. It takes two lanes of beamformed RF, mixes each to
complex baseband, tracks the phase shift between the current and the previous
frame in overlapping 16-sample windows, and returns a displacement, a strain
and a quality value for every window, exactly 640 cycles after the window's
last RF sample. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs,
closed at 133 MHz (clk_dsp) with an AHB-Lite configuration port on a 66.7 MHz
clock (hclk).

The design is described in `doc/specification.rst` (function, schedule,
memories), `doc/interface.rst` (ports and registers), `doc/floorplan.rst`
(floorplan, grid and clocks), `doc/integration.rst` (what the chip must
provide) and `doc/design_review.rst` (the review findings and what covers
each).

## Status

Work in progress: the RTL, the testbench and the flow through placement are
being brought up. Nothing is signed off yet.

## Tools

The flow needs the installed IHP SG13G2 PDK, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.

## Test command

    make ci
