include = "signoff/motion_est.limits.toml"
design = "designs/motion_est.json"

[files]
synth = "build/motion_est/1_synth.v"
odb = "build/motion_est/final.odb"
gds = "build/motion_est/final.gds"

# the workload runs the chip's bench, whose frame store and pads are outside
# this block
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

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

[[mode]]
name = "capture"
sdc = ["constraints/motion_est.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# port budgets at the partition boundary: inputs and outputs are registered
# on both sides, and each side gets 60% of the period outside
[[timing.port]]
name = ["rst_n", "pix_*", "frame_accept", "cfg_*", "bist_start", "scan_in*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["vec_*", "prev_valid", "bist_done", "bist_fail*"]
output_pct = [0.0, 60.0]

# In scan test scan_en comes from the tester's pad and runs through the chain
# end gates to scan_out, so the two share one top path between them.
[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

# lockup latches between scan segments
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches that the scan stitcher places between chain segments on different clock nets and ahead of the partition; transparent only while their clock is low and read only by scan inputs"

# the release rule set: both levels hold over 10,000 cells
[decks]
extra_rules = false
