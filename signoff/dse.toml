# Sign-off configuration of the estimator, revision A

include = "signoff/dse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dse/results/ihp-sg13g2/dse/base/1_2_yosys.v"
odb = "build/dse/results/ihp-sg13g2/dse/base/6_final.odb"
gds = "build/dse/results/ihp-sg13g2/dse/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_shift.sdc"]

# Scan ports and the stitched chains exist only after the flow's scan step
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, so the RTL ties scan_out low"
