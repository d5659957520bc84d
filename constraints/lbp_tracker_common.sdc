# ------------------------------------------------------------------
# lbp_tracker_common.sdc    Margins, drivers, loads and crossings
# ------------------------------------------------------------------

# Margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# Drivers and loads (pF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------

# The configuration bundle is held while its request passes a two-stage
# synchronizer, so each bit only needs to arrive within one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 7.407
# The bundle is held on the pclk side, so there is no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The status bundle and the ready level cross back in the same way. One clk
# period keeps the skew across the bundle far below a pclk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 7.407
# The bundle is held on the clk side, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ------------------------------------------------------------------
# Mean clock arrival for the port budgets
# ------------------------------------------------------------------

# The sign-off tool's helper, installed with it
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
