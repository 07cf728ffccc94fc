# Sign-off configuration of the estimator, revision A

include = ["signoff/dse.limits.toml", "signoff/dse.common.toml"]
design = "design.json"

# The flow's work folder (make WORK_HOME=build/NAME), dse by default
[vars]
work = "dse"

[files]
synth = "build/$work/results/ihp-sg13g2/dse/base/1_2_yosys.v"
odb = "build/$work/results/ihp-sg13g2/dse/base/6_final.odb"
gds = "build/$work/results/ihp-sg13g2/dse/base/6_final.gds"

[[allow]]
what = "constant_output"
names = ["res0_spare", "res1_spare"]
reason = "the result spare bit is reserved for revision B's realignment flag and is 0 in revision A"

