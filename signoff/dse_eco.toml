# Sign-off configuration of the estimator, revision B (functional ECO)

include = ["signoff/dse.limits.toml", "signoff/dse.common.toml"]
design = "eco/design.json"

# The flow's work folder (make WORK_HOME=build/NAME), dse by default
[vars]
work = "dse"

# Revision B's resynthesized RTL is the reference of the equivalence check
[files]
synth = "build/$work/results/ihp-sg13g2/dse/revb/1_2_yosys.v"
odb = "build/$work/results/ihp-sg13g2/dse/revb/6_final.odb"
gds = "build/$work/results/ihp-sg13g2/dse/revb/6_final.gds"

# The ECO starts from revision A's finished database
[frozen]
start = "build/$work/results/ihp-sg13g2/dse/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# Only the power grid uses TopMetal1
layers = ["TopMetal1"]
except = ["eco_reg_*"]
reason = "the ECO's new registers are added sinks on existing clock leaves that kept room for them (tracker lanes, strain fitter history and output registers); no clock buffer, gate or wire is added or moved"

# Cells that the ECO adds or moves, as the change allows
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 150

# Further runs of revision B's bench, beyond the twelve that design.json may
# list: the apply sweep with rst_dsp_n across the handshake, the reference
# ring after a broken line, far behind the RF and after a short reference
# line, window 0's seed one cycle after a whole line of a new W at each
# frame phase, lines whose last window is checked after four later
# reference lines have started, with the ring limit that such a window's
# release leaves, and a line after 16 or 32 changes of W in lines without
# a window, all generated for revision B into its own tests/cases
[[extra_bench]]
top = "dse_tb"
files = ["build/revb/src/tb/ahb_master.sv", "build/revb/src/tb/bench_control.sv", "build/revb/src/tb/rf_driver.sv",
         "build/revb/src/tb/reference_driver.sv", "build/revb/src/tb/output_checker.sv", "build/revb/src/tb/dse_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+test=apply +cases=build/revb/src/tests/cases", "+test=broken_lead +cases=build/revb/src/tests/cases",
            "+test=far_behind +cases=build/revb/src/tests/cases", "+test=short_reference +cases=build/revb/src/tests/cases",
            "+test=seed_gap +cases=build/revb/src/tests/cases", "+test=short_lines +cases=build/revb/src/tests/cases",
            "+test=seed_wrap +cases=build/revb/src/tests/cases"]
