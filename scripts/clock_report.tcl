# ------------------------------------------------------------------
# clock_report.tcl    Insertion delay, skew and SRAM clock advance
# ------------------------------------------------------------------
# Sourced in a flow session with propagated clocks, or run alone:
#   ODB=build/backend/5_cts.odb BUILD=build/backend openroad -exit -no_init scripts/clock_report.tcl

# Arrivals come from the sign-off helper that the SDC sources, so that
# the registers and edges counted are the ones that sign-off counts.
proc clock_report_arrival {pin corner} {
    worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times  [::clock_arrival::at_vertex $vertex rise]
    foreach {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    return ""
}

proc clock_report_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register latencies by clock and corner, in ns
proc clock_report_latencies {} {
    if {[info commands ::clock_arrival::latencies] eq ""} {
        error "the SDC did not source the sign-off clock arrival helper"
    }
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                set values [expr {[dict exists $found $clock $corner] ? [dict get $found $clock $corner] : {}}]
                dict set found $clock $corner [lappend values [expr {$time * 1e9}]]
            }
        }
    }
    return $found
}

# SRAM clock pins and the registers that launch into each SRAM's inputs
proc clock_report_srams {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name   [$inst getName]
        set clocks {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name in {A_CLK B_CLK}} {
                lappend clocks $pin_name
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend inputs $pin_name
            }
        }
        dict set srams $name [list $clocks $inputs]
    }
    return $srams
}

proc clock_report_launchers {inst_name pins corner} {
    set launchers {}
    set endpoints [get_pins [lmap pin $pins {string cat $inst_name / $pin}]]
    foreach path [find_timing_paths -path_delay max -corner $corner -to $endpoints \
                      -group_path_count [llength $pins] -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set cell  [get_cells -of_objects $start]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {$clock_pin ne ""} {
            dict set launchers [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $launchers]
}

# Clock pins of the registers that take an input port or drive an output
proc clock_report_port_registers {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $sources} {
            lappend inputs $port
        }
    }
    set found {}
    foreach {side ports} [list from $inputs to [all_outputs]] {
        foreach path [find_timing_paths -path_delay max -$side $ports \
                          -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] \
                               -filter "is_register_clock == 1"]
            if {$clock_pin ne ""} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $found]
}

proc report_clock_tree {corners} {
    puts "Clock tree"
    puts [format "  %-6s %-6s %7s %8s %8s %8s %8s" clock corner sinks min mean max skew]
    set latencies [clock_report_latencies]
    dict for {clock by_corner} $latencies {
        foreach corner $corners {
            if {![dict exists $by_corner $corner]} {
                continue
            }
            set values [dict get $by_corner $corner]
            set low    [tcl::mathfunc::min {*}$values]
            set high   [tcl::mathfunc::max {*}$values]
            puts [format "  %-6s %-6s %7d %8.3f %8.3f %8.3f %8.3f" $clock $corner \
                      [llength $values] $low [clock_report_mean $values] $high [expr {$high - $low}]]
        }
    }

    puts "Port registers against the mean arrival (ns)"
    puts [format "  %-6s %-6s %7s %8s %8s" clock corner sinks early late]
    set port_pins [clock_report_port_registers]
    dict for {clock by_corner} $latencies {
        foreach corner $corners {
            if {![dict exists $by_corner $corner]} {
                continue
            }
            set mean [clock_report_mean [dict get $by_corner $corner]]
            set offsets {}
            foreach pin $port_pins {
                set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                if {[dict exists $times $clock $corner]} {
                    lappend offsets [expr {[dict get $times $clock $corner] * 1e9 - $mean}]
                }
            }
            if {[llength $offsets]} {
                puts [format "  %-6s %-6s %7d %8.3f %8.3f" $clock $corner [llength $offsets] \
                          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
    }

    puts "SRAM clock against the registers that feed it (ns)"
    puts [format "  %-40s %-6s %8s %8s %8s %5s" instance corner pin feeders advance count]
    set advances {}
    dict for {name entry} [clock_report_srams] {
        lassign $entry clocks inputs
        set inst_name [string map {\\ ""} $name]
        foreach corner $corners {
            set pin_times {}
            foreach pin $clocks {
                set time [clock_report_arrival [get_pins $inst_name/$pin] $corner]
                if {$time ne ""} {
                    lappend pin_times $time
                }
            }
            set feeder_times {}
            foreach clock_pin [clock_report_launchers $inst_name $inputs $corner] {
                set time [clock_report_arrival $clock_pin $corner]
                if {$time ne ""} {
                    lappend feeder_times $time
                }
            }
            if {![llength $pin_times] || ![llength $feeder_times]} {
                puts [format "  %-40s %-6s no propagated arrival" $inst_name $corner]
                dict lappend advances $corner ""
                continue
            }
            set pin_mean    [clock_report_mean $pin_times]
            set feeder_mean [clock_report_mean $feeder_times]
            set advance     [expr {$feeder_mean - $pin_mean}]
            dict lappend advances $corner $advance
            puts [format "  %-40s %-6s %8.3f %8.3f %8.3f %5d" $inst_name $corner \
                      $pin_mean $feeder_mean $advance [llength $feeder_times]]
        }
    }
    return $advances
}

# ------------------------------------------------------------------
# Run alone
# ------------------------------------------------------------------

if {[info exists ::env(ODB)] && [[ord::get_db] getChip] eq "NULL"} {
    source [file join [file dirname [info script]] .. flow common.tcl]
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_layers_and_rc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_clock_tree $flow_corners
}
