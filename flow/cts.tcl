# ------------------------------------------------------------------
# cts.tcl    Clock trees, early SRAM clocks and post-tree repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir .. scripts clock_report.tcl]
source [file join $flow_dir hold_cells.tcl]

load_design $build/4_place.odb $sdc_func
keep_eco_sites
set_layers_and_rc
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
set start   [clock seconds]

proc elapsed {step} {
    puts [format "%-24s %6d s" $step [expr {[clock seconds] - $::start}]]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every port that switches must meet a buffer rather than logic, and the
# placed database has none, so the ports are buffered ahead of the tree.
# buffer_ports leaves the clocks and the inputs under case analysis, and
# puts each buffer at its port. Moved beside the through-bus stages
# instead, the 354 bus buffers overflowed global routing in the band.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
detailed_placement
elapsed "port buffers"

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder puts every macro clock pin on a macro tree of its own
# and balances it to the registers, which would clock the SRAMs with the
# registers that feed them. The pins are taken off here and hung on early
# points of the finished tree below. Each pin keeps the driver of its
# net, a clock gate's GCLK or the clk port, so that the tap stays behind
# the same gate.
set sram_taps {}
dict for {role inst} [find_srams] {
    set inst_name [string map {\\ ""} [$inst getName]]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getMTerm] getSigType] eq "SIGNAL"
            && [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
            lappend inputs [[$iterm getMTerm] getName]
        }
    }
    set feeders [lmap pin [clock_report_launchers $inst_name $inputs slow] {get_full_name $pin}]
    if {![llength $feeders]} {
        error "$inst_name: no clocked register feeds the SRAM"
    }

    set pins   {}
    set driver ""
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [list iterm [[$other getInst] getName] [[$other getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            set driver [list bterm [$bterm getName]]
        }
        if {$driver eq ""} {
            error "[$inst getName]/$pin_name has no clock driver"
        }
        lappend pins $pin_name
        $iterm disconnect
    }
    dict set sram_taps $role [list $inst $pins $driver $feeders]
}
puts "SRAM clock pins off the tree: [tcl::mathop::+ {*}[lmap {role tap} $sram_taps {llength [lindex $tap 1]}]]"

# ------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaves take
# at most 8 sinks. Non-default rules on the tree are known to stop
# repair_timing with ODB-0445, so the tree is built without them.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# The tree builder hangs some flip-flops on the nets between its levels,
# far from the buffer that drives them, where their clock transition can
# exceed the sign-off's 150 ps. A flip-flop more than 150 um from its
# driver moves onto the output of the nearest tree buffer on its net
# within 80 um that drives fewer than eight pins, one level lower, as its
# neighbours are. Where no such buffer stands, a new leaf buffer of the
# master of the net's nearest tree buffer goes beside the flip-flop and
# drives it alone. Returns the count moved and the count of new buffers.
proc rehang_far_sinks {reach near} {
    global block dbu
    set reach [expr {round($reach * $dbu)}]
    set near  [expr {round($near * $dbu)}]
    set moved 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver  ""
        set buffers {}
        set sinks   {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend sinks $iterm
            } elseif {[string match clkbuf_* [$inst getName]]} {
                lappend buffers $inst
            }
        }
        if {$driver eq "" || ![llength $buffers]} {
            continue
        }
        lassign [$driver getLocation] dx dy
        foreach iterm $sinks {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set far [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$far <= $reach} {
                continue
            }
            set best ""
            foreach buffer $buffers {
                set output [[$buffer findITerm X] getNet]
                if {$output eq "NULL" || [llength [$output getITerms]] > 8} {
                    continue
                }
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($x - $bx) + abs($y - $by)}]
                if {$distance <= $near && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance $buffer $output]
                }
            }
            if {$best eq ""} {
                set buffer [far_sink_buffer $iterm $buffers]
                incr added
                puts [format "Far sink %-44s %6.1f um from %s, no tree buffer within reach, now on new %s" \
                          [$inst getName] [microns $far] [$driver getName] [$buffer getName]]
                continue
            }
            lassign $best distance buffer output
            $iterm disconnect
            $iterm connect $output
            incr moved
            puts [format "Far sink %-44s %6.1f um from %s, now on %s %5.1f um away" \
                      [$inst getName] [microns $far] [$driver getName] [$buffer getName] [microns $distance]]
        }
    }
    return [list $moved $added]
}

# New leaf buffer for a far sink, of the master of the nearest tree buffer
# on the sink's net, with its input on that net and its output driving the
# sink alone. It stands on the sink's location, named as a tree buffer, and
# the detailed placement after the tree takes it to the nearest free sites.
proc far_sink_buffer {iterm buffers} {
    global block
    set inst [$iterm getInst]
    set net  [$iterm getNet]
    lassign [$inst getLocation] x y
    set best ""
    foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$buffer getMaster]]
        }
    }
    set master [lindex $best 1]
    set index 0
    while {[$block findInst clkbuf_far_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $master clkbuf_far_$index]
    set output [odb::dbNet_create $block clknet_far_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    $buffer setOrient [$inst getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

lassign [rehang_far_sinks 150.0 80.0] far_moved far_added
puts "Far sinks moved one level down: $far_moved, on new leaf buffers: $far_added"
if {$far_added} {
    connect_supplies
    detailed_placement
}
estimate_parasitics -placement
source [file join $flow_dir spares.tcl]
spares::hold_flops
elapsed "clock tree"

# ------------------------------------------------------------------
# Early SRAM clocks
# ------------------------------------------------------------------

# The SRAM input pins need about 1.0 to 1.4 ns of hold at slow, and DOUT
# comes 5.3 ns after the clock. Each SRAM is clocked from the point of
# its own branch whose arrival lies nearest 0.8 ns ahead of the registers
# that feed it, through a buffer of its own beside its clock pins.
set sram_advance   0.8
set tap_delay      0.15
set tap_cell       sg13g2_buf_16
set tap_clearance  42.0

# Net of the recorded driver
proc driver_net {driver} {
    global block
    if {[lindex $driver 0] eq "bterm"} {
        return [[$block findBTerm [lindex $driver 1]] getNet]
    }
    return [[[$block findInst [lindex $driver 1]] findITerm [lindex $driver 2]] getNet]
}

# The net and every net below it through clock buffers, each with the
# instance that drives it (none for the port), stopping at gates,
# registers and the taps of other SRAMs
proc branch_nets {net driver} {
    set found [list [list $net $driver]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
            || [string match sram_clock_tap_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend found {*}[branch_nets $output [list $inst X]]
        }
    }
    return $found
}

proc pin_location {inst pin_name} {
    lassign [[$inst findITerm $pin_name] getAvgXY] ok x y
    return [list [microns $x] [microns $y]]
}

dict for {role tap} $sram_taps {
    lassign $tap inst pins driver feeders
    set inst_name [string map {\\ ""} [$inst getName]]

    # Registers that launch into the SRAM, at slow
    set feeder_times {}
    foreach name $feeders {
        set time [clock_report_arrival [get_pins $name] slow]
        if {$time ne ""} {
            lappend feeder_times $time
        }
    }
    if {![llength $feeder_times]} {
        error "$inst_name: its registers have no propagated clock"
    }
    set target [expr {[clock_report_mean $feeder_times] - $sram_advance - $tap_delay}]

    # Place of the tap: off the pin edge, clear of the halo
    set xs {}
    set ys {}
    foreach pin_name $pins {
        lassign [pin_location $inst $pin_name] x y
        lappend xs $x
        lappend ys $y
    }
    set pin_x [clock_report_mean $xs]
    set pin_y [clock_report_mean $ys]
    set box   [$inst getBBox]
    set below [expr {abs($pin_y - [microns [$box yMin]]) < abs($pin_y - [microns [$box yMax]])}]
    set tap_y [expr {$below ? $pin_y - $tap_clearance : $pin_y + $tap_clearance}]

    # Point of the branch nearest the target arrival, with 0.5 ns a mm
    # of distance counted against it
    set root [driver_net $driver]
    if {[lindex $driver 0] eq "bterm"} {
        set root_driver {}
    } else {
        set root_driver [list [$block findInst [lindex $driver 1]] [lindex $driver 2]]
    }
    set best ""
    foreach candidate [branch_nets $root $root_driver] {
        lassign $candidate net source
        if {![llength $source]} {
            set pin_name [lindex $driver 1]
            set time     0.0
            lassign [[$block findBTerm $pin_name] getFirstPinLocation] ok x y
        } else {
            lassign $source source_inst source_pin
            set pin_name [string map {\\ ""} [$source_inst getName]]/$source_pin
            set time     [clock_report_arrival [get_pins $pin_name] slow]
            lassign [$source_inst getLocation] x y
        }
        if {$time eq ""} {
            continue
        }
        set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $tap_y)}]
        set cost     [expr {abs($time - $target) + 0.0005 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $time $distance $pin_name]
        }
    }
    lassign $best cost net time distance source_name

    # Tap buffer and its net. The two need different names, or a SPEF
    # reader takes the net's nodes for the buffer's pins.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] sram_clock_tap_$role]
    set output [odb::dbNet_create $block sram_clock_$role]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach pin_name $pins {
        [$inst findITerm $pin_name] connect $output
    }
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "  %-8s %-40s from %-48s at %6.3f ns, %5.0f um away (target %6.3f)" \
              $role $inst_name $source_name $time $distance $target]
}

connect_supplies
detailed_placement
estimate_parasitics -placement
elapsed "SRAM clocks"

# ------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------

# The tree builder puts each root buffer at the mean of its sinks, far
# from the clock port. A buffer beside each clock port drives that wire,
# so that the chip shows one input pin there, because a timing model lumps
# the wire's load at the driver as the pin's capacitance while the flat
# netlist sees it through the wire's resistance. It is named as a tree
# buffer, so that the ECO legalization keeps it in place.
set port_buffer_cell sg13g2_buf_16

proc clock_port_buffer {port master_name} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port not found or not connected"
    }
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} {
        error "clock port $port drives no pin"
    }
    set root [odb::dbNet_create $block ${port}_root]
    $root setSigType CLOCK
    foreach iterm $loads {
        if {[[$iterm getInst] isDoNotTouch]} {
            error "clock port $port: [[$iterm getInst] getName] is dont_touch"
        }
        $iterm disconnect
        $iterm connect $root
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master clkbuf_port_$port]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $root

    # Nearest row to the pin, the cell centred on it; the legalizer that
    # follows takes it to the nearest free sites
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set rise [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $rise < [lindex $best 0]} {
            set best [list $rise $row]
        }
    }
    set row     [lindex $best 1]
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - [$master getWidth]))}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus PLACED
    puts "Clock port buffer $port: [$inst getName] ($master_name), driving\
        [llength $loads] pins through ${port}_root"
}

foreach port {clk pclk} {
    clock_port_buffer $port $port_buffer_cell
}
connect_supplies
detailed_placement
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    lassign [[$block findInst clkbuf_port_$port] getLocation] x y
    puts [format "  clkbuf_port_%-5s %6.1f um from its port" $port \
              [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
}
estimate_parasitics -placement
elapsed "clock port buffers"

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# Read again, so that the port budgets count from the registers' mean
# arrival through the built tree.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_tree $flow_corners

# Hold at the SRAM inputs before any repair
proc sram_input_hold {corner} {
    set worst {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set inst_name [string map {\\ ""} [$inst getName]]
        set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
        set paths [find_timing_paths -path_delay min -corner $corner -to $pins \
                       -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            lappend worst [list $inst_name [get_property $path slack] \
                               [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

puts "SRAM input hold before repair (worst pin of each SRAM)"
foreach corner $flow_corners {
    foreach entry [sram_input_hold $corner] {
        lassign $entry inst_name slack pin
        puts [format "  %-6s %-40s %7.3f ns  %s" $corner $inst_name $slack $pin]
    }
}

puts [format "Before repair  setup slow WNS %.3f TNS %.3f, hold fast WNS %.3f TNS %.3f" \
          [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
          [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

proc instance_names {} {
    return [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
}

proc cell_area {{names {}}} {
    set area 0.0
    set block [ord::get_db_block]
    if {![llength $names]} {
        set insts [$block getInsts]
    } else {
        set insts [lmap name $names {$block findInst $name}]
    }
    foreach inst $insts {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# Setup is repaired in the functional mode. With the test controls free
# at the functional period, paths from scan_en and test_mode arrive half
# a period after the mean clock and cannot meet the clock gates' SCE or
# the APB outputs, and repair would spend itself on them. The margin
# covers the routed wires and sign-off's slow corner, which takes the
# nominal extraction rules with 12 % more capacitance.
set before_setup [instance_names]
repair_timing -setup -setup_margin 0.4 -max_utilization 70
elapsed "setup repair"

# Hold is repaired with the controls free, so that the scan and reset
# bypass paths are covered too.
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $sdc_repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before_hold [instance_names]
repair_timing -hold -hold_margin 0.03 -max_utilization 70
elapsed "hold repair"

place_hold_delays $flow_corners -placement

detailed_placement
check_legal_placement
check_macros
connect_supplies
estimate_parasitics -placement

# Cells added by each repair, by kind
proc added_since {names} {
    set old [dict create]
    foreach name $names {
        dict set old $name 1
    }
    return [lmap inst [[ord::get_db_block] getInsts] {
        expr {[dict exists $old [$inst getName]] ? [continue] : [$inst getName]}
    }]
}

set hold_cells [added_since $before_hold]
set kinds [dict create]
foreach name $hold_cells {
    dict incr kinds [[[$block findInst $name] getMaster] getName]
}
set total_area [cell_area]
set hold_area  [expr {[llength $hold_cells] ? [cell_area $hold_cells] : 0.0}]
puts "Hold repair cells"
dict for {master count} $kinds {
    puts [format "  %-22s %6d" $master $count]
}
set hold_share [expr {100.0 * $hold_area / $total_area}]
puts [format "  %-22s %6d" total [llength $hold_cells]]
puts [format "Hold cell area %.0f um2 of %.0f um2, %.2f %% (target under 8 %%)" \
          $hold_area $total_area $hold_share]
puts "Setup repair cells     [expr {[llength [added_since $before_setup]] - [llength $hold_cells]}]"
set_figure cts_hold_cells      [llength $hold_cells]
set_figure cts_hold_area_share [expr {$hold_area / $total_area}]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

puts [format "After repair, controls free: setup slow WNS %.3f TNS %.3f, hold fast WNS %.3f TNS %.3f, hold slow WNS %.3f" \
          [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
          [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
          [worst_slack -min -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $reports/5_cts_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $reports/5_cts_hold_fast.txt
report_design_area

write_db $build/5_cts.odb
estimate_parasitics -placement -spef_file $build/5_cts.spef
elapsed "written"

set ::env(CLOCK_TREE_BUILT) 1
check_constraints $build/5_cts.odb $sdc_func $reports/5_cts $build/5_cts
elapsed "constraints checked"

# The tree after repair, in the functional mode, from a session of its own
set ::env(ODB) $build/5_cts.odb
exec openroad -exit -no_init -threads $threads [file join $flow_dir .. scripts clock_report.tcl] \
    >@ stdout 2>@ stderr
unset ::env(ODB)
elapsed "clock report"
