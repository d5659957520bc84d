# ------------------------------------------------------------------
# route_repair.tcl    Routed timing repair, antenna rounds and checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir hold_cells.tcl]
source [file join $flow_dir route_eco.tcl]

set ::clock_tree_built 1
load_design $build/6_detail.odb $sdc_func
set_layers_and_rc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $sdc_repair
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
set start   [clock seconds]

proc elapsed {step} {
    puts [format "%-24s %6d s" $step [expr {[clock seconds] - $::start}]]
}

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $route_threads
set route_args [list -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 10 \
                    -save_guide_updates -verbose 1]
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}

# ------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------

# Antenna rules broken by the routed wires are mended in up to three
# rounds of diodes and rerouting.
proc mend_antennas {route_args} {
    global reports
    set rounds 0
    while {[check_antennas -report_file $reports/6_route_antennas.txt] && $rounds < 3} {
        # The diodes' nets are rerouted from global routes, which this
        # session has only once a repair has routed its changes.
        if {![info exists ::global_routes]} {
            route_globally [dict create] $reports/6_route_congestion_antennas.rpt
        }
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        connect_supplies
        detailed_route_changes $route_args
        incr rounds
        elapsed "antenna round $rounds"
    }
    return $rounds
}

# Detours in the band and around the SRAMs leave some routed nets far
# longer than global routing assumed, so timing is repaired once more on
# extracted parasitics, and the touched nets are routed again. This runs
# in a fresh session: after detailed routing in the same session the
# resizer stops with EST-0104. A failed repair leaves the routing as it
# was. Rerouting and the antenna diodes take some slack back, so each
# round extracts the layout as it stands, antennas mended, and the loop
# ends when no endpoint misses, at most three rounds.
set rerouted 0
for {set round 1} {$round <= 3} {incr round} {
    if {[catch {
        set changed [repair_routed_timing $build/6_route_extract.odb $build/6_route_extract.spef \
                         $flow_corners $route_args]
    } message]} {
        puts "Routed repair round $round failed, the routing stands as it was: $message"
        break
    }
    elapsed "routed repair round $round"
    if {$changed == 0} {
        break
    }
    set rerouted 1
    mend_antennas $route_args
}

# Antennas of the first routing, where no repair rerouted anything
if {[mend_antennas $route_args] > 0} {
    set rerouted 1
}
set_thread_count $threads

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# The router's own count is the figure. Its last report gives the kinds.
proc count_markers {file} {
    set markers [dict create]
    if {![file exists $file]} {
        return $markers
    }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {violation type: *(.*)$} $line -> type]} {
            dict incr markers [string trim $type]
        }
    }
    close $handle
    return $markers
}

set total   [expr {$rerouted ? [detailed_route_num_drvs] : [get_figure route_markers]}]
set markers [count_markers $reports/6_route_drc.rpt]
set listed  [tcl::mathop::+ 0 {*}[dict values $markers]]
puts "Router markers: $total"
dict for {type count} $markers {
    puts [format "  %-40s %6d" $type $count]
}
if {$listed != $total} {
    puts "Warning: the router counts $total markers, its report lists $listed"
}
set_figure route_markers $total

# The Metal4 blockages over the SRAMs served routing only.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal4} {
        odb::dbObstruction_destroy $obstruction
    }
}
check_legal_placement
connect_supplies
write_db $build/6_route.odb
elapsed "written"
