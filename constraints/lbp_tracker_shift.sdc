# ------------------------------------------------------------------
# lbp_tracker_shift.sdc    Scan shift mode, both clocks at 25 MHz
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set clk_period  40.0
set pclk_period 40.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is on, so every scan register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The reset bypass is on, so the reset pins drive the registers directly.
set_case_analysis 1 [get_ports test_mode]

source [file dirname [info script]]/lbp_tracker_common.sdc

# ------------------------------------------------------------------
# Every port, half a period
# ------------------------------------------------------------------

set clk_half  [expr {0.5 * $clk_period}]
set pclk_half [expr {0.5 * $pclk_period}]

# clk domain, with rst_n, which the bypass hands to every register
set clk_inputs  [get_ports {rst_n pix_* thru_in_* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {thru_out_* res_data* res_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_outside -max $clk_half $clk_inputs
set_input_delay  {*}$clk_outside -min 0.0       $clk_inputs
set_output_delay {*}$clk_outside -max $clk_half $clk_outputs
set_output_delay {*}$clk_outside -min 0.0       $clk_outputs

# pclk domain, with presetn and scan chain 8
set pclk_inputs  [get_ports {presetn paddr* psel penable pwrite pwdata* scan_in[8]}]
set pclk_outputs [get_ports {prdata* pready pslverr scan_out[8]}]

set_input_delay  {*}$pclk_outside -max $pclk_half $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0.0        $pclk_inputs
set_output_delay {*}$pclk_outside -max $pclk_half $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0        $pclk_outputs

# Test controls, against clk alone as in the functional mode
set_input_delay  {*}$clk_outside -max $clk_half [get_ports {scan_en test_mode}]
set_input_delay  {*}$clk_outside -min 0.0       [get_ports {scan_en test_mode}]
