# ------------------------------------------------------------------
# lbp_tracker.toml    Sign-off configuration of the tracker block
# ------------------------------------------------------------------

include  = "signoff/lbp_tracker.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/lbp_tracker/1_synth.v"
odb   = "build/lbp_tracker/final.odb"
gds   = "build/lbp_tracker/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lbp_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lbp_tracker_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Test logic added by the flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
