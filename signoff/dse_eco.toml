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
