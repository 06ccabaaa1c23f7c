include = "signoff/motion_est.limits.toml"
design = "designs/motion_est.json"

[files]
synth = "build/motion_est/1_synth.v"
odb = "build/motion_est/final.odb"
gds = "build/motion_est/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/motion_est.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/motion_est.sdc"]
vars = { SIGNOFF_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/motion_est.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# port budgets at the partition boundary: inputs and outputs are registered
# on both sides, and each side gets 60% of the period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20
