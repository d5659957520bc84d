# ------------------------------------------------------------------
# lbp_tracker.toml    Sign-off configuration of the frozen database
# ------------------------------------------------------------------

include = "signoff/lbp_tracker.common.toml"
design  = "design.json"

[files]
synth = "build/lbp_tracker/1_synth.v"
odb   = "build/lbp_tracker/final.odb"
gds   = "build/lbp_tracker/final.gds"
