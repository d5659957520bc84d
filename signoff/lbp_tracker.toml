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

# ------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each released by its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode hands the reset pins straight to the flops for scan"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.config_request_reg", "u_regfile.status_acknowledge_reg"]
reason = "toggles of the configuration request and the status acknowledge, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.config_acknowledge_reg", "u_sequencer.core_ready_reg", "u_sequencer.status_request_reg"]
reason = "configuration acknowledge, ready level and status request, clk to pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.config_bundle*"]
reason = "configuration bundle, held while its request is open and read only then"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.status_bundle*"]
reason = "status bundle, held while its request is open and captured only then"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["prdata[28]", "prdata[29]", "prdata[31]"]
reason = "no register of the map has these bits, and the ID value holds 0 in them"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, and the interface ignores paddr[1:0]"

[[allow]]
what   = "unread_input"
names  = ["pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
          "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field uses these bits"
