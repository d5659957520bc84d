# ------------------------------------------------------------------
# lbp_tracker_func.sdc    Functional mode, clk 135 MHz, pclk 50 MHz
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set clk_period  7.407
set pclk_period 20.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# lbp_tracker_repair.sdc sets test_controls_free to leave both controls open
if {![info exists test_controls_free] || !$test_controls_free} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    # The reset bypass is off, so the synchronizers drive the resets.
    set_case_analysis 0 [get_ports test_mode]
}

source [file dirname [info script]]/lbp_tracker_common.sdc

# ------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------

# Pixel stream
set_input_delay  {*}$clk_outside -max 2.6 [get_ports pix_*]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports pix_*]

# Through bus
set_input_delay  {*}$clk_outside -max 3.3 [get_ports thru_in_*]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports thru_in_*]
set_output_delay {*}$clk_outside -max 3.3 [get_ports thru_out_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports thru_out_*]

# Result port
set_input_delay  {*}$clk_outside -max 3.0 [get_ports res_ready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 3.0 [get_ports {res_data* res_valid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {res_data* res_valid}]

# ------------------------------------------------------------------
# pclk interfaces
# ------------------------------------------------------------------

# APB
set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ------------------------------------------------------------------
# Test ports, half a period
# ------------------------------------------------------------------

set clk_half  [expr {0.5 * $clk_period}]
set pclk_half [expr {0.5 * $pclk_period}]

# Chains 0 to 7 run on clk, chain 8 on pclk
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_outside  -max $clk_half  $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0.0        $clk_scan_in
set_output_delay {*}$clk_outside  -max $clk_half  $clk_scan_out
set_output_delay {*}$clk_outside  -min 0.0        $clk_scan_out
set_input_delay  {*}$pclk_outside -max $pclk_half [get_ports {scan_in[8]}]
set_input_delay  {*}$pclk_outside -min 0.0        [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_outside -max $pclk_half [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -min 0.0        [get_ports {scan_out[8]}]

# The controls reach both domains but are timed against clk alone. A second
# clock would turn every path into the pclk domain into a crossing.
set_input_delay  {*}$clk_outside  -max $clk_half  [get_ports {scan_en test_mode}]
set_input_delay  {*}$clk_outside  -min 0.0        [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# With the bypass off, rst_n reaches only the core reset synchronizer. It is
# asynchronous, so its delay is bounded to one clk period instead.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk] $clk_period
# The synchronizer times the release, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# presetn reaches only the APB reset synchronizer, bounded to a pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk] $pclk_period
# The synchronizer times the release, so the pin has no hold requirement.
set_false_path -hold -from [get_ports presetn]
