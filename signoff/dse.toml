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


# Further cases of revision A, outside the bench's locked set: whole lines
# that start one to three cycles after the last sample of the line before,
# a first pass exactly at the alias threshold, a whole line after a broken
# one, a reference five or six lines behind the RF, a line after a short
# reference line, a line that starts one cycle after a whole line of a
# new W, at each of the 96 frame phases, lines whose last window is checked
# after four later reference lines have started, with the ring limit that
# such a window's release leaves, and a line after 16 or 32 changes of W
# in lines without a window (model/gen_cases.py --extra, vectors in
# tests/extra). The bench reads a case's folder under tests/cases, hence
# the relative name. Revision B's bench runs these from its own tests/cases.
[[extra_bench]]
top = "dse_tb"
files = ["tb/ahb_master.sv", "tb/bench_control.sv", "tb/rf_driver.sv", "tb/reference_driver.sv",
         "tb/output_checker.sv", "tb/dse_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+test=../extra/adjacent", "+test=../extra/boundary", "+test=../extra/broken_lead",
            "+test=../extra/far_behind", "+test=../extra/short_reference", "+test=../extra/seed_gap",
            "+test=../extra/short_lines", "+test=../extra/seed_wrap"]
