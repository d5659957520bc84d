# ------------------------------------------------------------------
# lbp_tracker_repair.sdc    Functional clocks, test controls free, for repair
# ------------------------------------------------------------------

# The flow repairs timing against this file from placement on. Case analysis
# in the functional file would hide the scan shift paths and the reset
# bypass, so here both controls are left free and those paths are repaired
# at the functional periods too. Sign-off reads the func and shift files.
set test_controls_free 1
source [file dirname [info script]]/lbp_tracker_func.sdc
set test_controls_free 0

# ------------------------------------------------------------------
# Reset pins through the bypass
# ------------------------------------------------------------------

# In test the reset pins reach every register, as data that the tester
# drives. Time them from half a period like the shift mode, so that removal
# on those paths gets hold repair, and keep the functional bounds for setup.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]

set_input_delay {*}$clk_outside  -max $clk_half  [get_ports rst_n]
set_input_delay {*}$clk_outside  -min 0.0        [get_ports rst_n]
set_input_delay {*}$pclk_outside -max $pclk_half [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0.0        [get_ports presetn]
