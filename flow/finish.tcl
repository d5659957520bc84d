# ------------------------------------------------------------------
# finish.tcl    Fill, final checks, netlist, DEF and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir .. scripts clock_report.tcl]

set ::clock_tree_built 1

# ------------------------------------------------------------------
# Wire order
# ------------------------------------------------------------------

# Where many shapes meet at one point, the router's stored order can leave
# the extractor a connected load in a part of its own, though DRC and LVS
# are clean. Such wires are stored again in a walk from the driver, with
# the same shapes, and a net still split stops the stage.
set ::env(ODB_IN)  $build/6_eco.odb
set ::env(ODB_OUT) $build/6_wire_order.odb
exec openroad -python -no_init -no_splash -exit [file join $flow_dir .. scripts wire_order.py] \
    >@ stdout 2>@ stderr

load_design $build/6_wire_order.odb $sdc_func
set_layers_and_rc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
set start   [clock seconds]

proc elapsed {step} {
    puts [format "%-24s %6d s" $step [expr {[clock seconds] - $::start}]]
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Decap cells placed after routing break M1.b against the routed wires,
# so the rows get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
connect_supplies
elapsed "fill"

# ------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------

check_legal_placement
check_macros
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set antenna_nets [check_antennas -report_file $reports/final_antennas.txt]
puts "Antenna violations: $antenna_nets nets"

# Hold cells: repair_timing names its own holdN, the delay cells placed
# after it are hold_delay_N, those of the ECO eco_hold_N, and the reset
# pin buffers of the kit-update ECO eco_kit_hold_N.
set dbu        [$block getDbUnitsPerMicron]
set fills      0
set cell_area  0.0
set hold_area  0.0
set hold_kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        incr fills
        continue
    }
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(hold(_delay_)?|eco_hold_|eco_kit_hold_)[0-9]+$} [$inst getName]]} {
        dict incr hold_kinds [$master getName]
        set hold_area [expr {$hold_area + $area}]
    }
}
puts "Fill cells    $fills"
puts "Hold cells"
dict for {master count} $hold_kinds {
    puts [format "  %-22s %6d" $master $count]
}
puts [format "Hold cell area %.0f um2 of %.0f um2, %.2f %% (target under 8 %%)" \
          $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
report_design_area
elapsed "checks"

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

# Fill carries no signal, so the netlist leaves it out. Tie cells and
# antenna diodes stay, since they connect to nets.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
elapsed "written"

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# it comes after the database and the DEF are written. The flow's rules
# are nominal, and each corner reads a copy with its capacitance scale.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
elapsed "extraction"

foreach corner $flow_corners {
    write_corner_spef $build/final.spef $build/final_$corner.spef $corner
    read_spef -corner $corner $build/final_$corner.spef
}
puts [format "Final         setup slow WNS %.3f TNS %.3f, hold fast WNS %.3f TNS %.3f, hold slow WNS %.3f" \
          [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
          [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
          [worst_slack -min -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_clock_tree $flow_corners

set ::env(CLOCK_TREE_BUILT) 1
set ::env(SPEF) $build/final.spef
check_constraints $build/final.odb $sdc_func $reports/final
elapsed "constraints checked"
