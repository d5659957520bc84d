# ------------------------------------------------------------------
# eco.tcl    Last hold, slew and load fixes on the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_eco.tcl]
source [file join $flow_dir sram_drivers.tcl]

set ::clock_tree_built 1
load_design $build/6_route.odb $sdc_func
set_layers_and_rc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $sdc_repair
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
set start   [clock seconds]
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]

proc elapsed {step} {
    puts [format "%-24s %6d s" $step [expr {[clock seconds] - $::start}]]
}

# The extraction is read with sign-off's capacitance scale at each
# corner, as the sign-off reads it, since unscaled it hides misses on the
# SRAM pin limits and on hold. The margins below stay on top of that.
set hold_margin     0.035
# Port budgets count from the register nearest the mean clock arrival at
# every loaded corner. The sign-off loads one corner a session and so
# can pick another register, which reads hold and removal from an input
# port up to about 65 ps worse. Paths from an input port therefore keep a
# wider margin.
set port_hold_margin 0.1
set slew_share      0.85
set load_share      0.85
set delay_master    [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set buffer_master   [[ord::get_db] findMaster sg13g2_buf_4]

estimate_parasitics -placement
read_extracted $build/6_eco_extract.odb $build/6_eco_extract.spef $flow_corners
elapsed "extracted"
set before      [placement_state]
set nets_before [net_state]

# ------------------------------------------------------------------
# Cell insertion
# ------------------------------------------------------------------

set added 0

# A new cell between a net and the given loads, at the given place. odb
# refuses to reconnect a pin of a dont_touch instance (ODB-0370), which
# the mark is lifted for.
proc insert_cell {master name net iterms x y} {
    global block
    set cell [odb::dbInst_create $block $master $name]
    set load [odb::dbNet_create $block ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $load
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set untouched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $load
        $inst setDoNotTouch $untouched
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr ::added
    return $cell
}

proc free_name {prefix} {
    global block
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

# A place just off an SRAM pin, outside the macro on the pin's edge
proc beside_pin {iterm} {
    lassign [$iterm getAvgXY] ok x y
    set box [[$iterm getInst] getBBox]
    set step [expr {round(2.0 * $::dbu)}]
    if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
        set y [expr {[$box yMax] + $step}]
    } else {
        set y [expr {[$box yMin] - $step}]
    }
    return [list $x $y]
}

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

# The routed repair's reroutes and antenna diodes take slack back, and
# its loop can end with a few functional endpoints short at slow. Those
# are mended here by resizing and pin swaps only: no new buffer, no
# cloned gate and no removed buffer, so that the nets stay as they are and
# only the resized cells' own nets are routed again. The resizer needs a
# global route in this session, or it stopped in the router's net update
# (a crash in addDirtyNet through swapMaster) on the routed database.
#
# Setup repair on the routed layout can leave chains of small buffers in
# series, each the only load of the one before. A buffer on a failing path
# whose input is driven by another buffer with no other load, and whose
# driver and load both lie within 20 um, neither isolates a load nor
# repeats a long wire, so it is removed before the resizing.

# Distance in um between the locations of two instances
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# The other instance on a two-pin net, or "" if the net has more pins
proc other_end {net iterm} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
        return ""
    }
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            return $other
        }
    }
    return ""
}

proc idle_buffers {} {
    set names [dict create]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
                      -group_path_count 200 -endpoint_path_count 1] {
        if {[string match u_core_reset.* [get_full_name [get_property $path endpoint]]]} {
            continue
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set driver [other_end [$iterm getNet] $iterm]
            set output [$inst findITerm X]
            set load   [other_end [$output getNet] $output]
            if {$driver eq "" || $load eq "" || ![$driver isOutputSignal]
                || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {[distance [$driver getInst] $inst] < 20.0 && [distance $inst [$load getInst]] < 20.0} {
                dict set names [$inst getName] 1
            }
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return [dict keys $names]
}

# The margin covers the estimates of the resized cells' nets, which
# routing and extraction make worse by up to about 0.3 ns.
set setup_margin 0.15
set setup_misses [timing_misses]
set idle {}
if {$setup_misses > 0 && !$dry_run} {
    route_globally [dict create] $reports/6_eco_congestion_start.rpt
    set idle [idle_buffers]
    puts "Buffers in series on failing paths: [llength $idle]"
    foreach name $idle {
        puts "  $name"
    }
    # remove_buffers with no argument would strip every buffer
    if {[llength $idle]} {
        remove_buffers {*}$idle
        timing_misses
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $setup_margin -max_utilization 70 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    unset_case_analysis [get_ports {scan_en test_mode}]
    timing_misses
}
elapsed "setup"

# ------------------------------------------------------------------
# Hold and removal
# ------------------------------------------------------------------

# Endpoints within the margin at fast, with the test controls free so
# that shift paths and the reset bypass count

set hold_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $port_hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin   [get_property $path endpoint]
    set name  [get_full_name $pin]
    set slack [get_property $path slack]
    if {[string first / $name] < 0} {
        continue
    }
    set from_port [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0}]
    if {!$from_port && $slack >= $hold_margin} {
        continue
    }
    set reset [string match */RESET_B $name]
    lappend hold_pins [list $name $slack $reset]
}
puts "Hold endpoints within margin at fast: [llength $hold_pins]"
foreach entry $hold_pins {
    lassign $entry name slack reset
    set setup [get_property [get_pins $name] slack_max]
    if {!$reset && $setup < 1.0} {
        puts [format "  %-60s hold %.3f, setup %.3f: left" $name $slack $setup]
        continue
    }
    puts [format "  %-60s hold %.3f, setup %.3f: delay cell" $name $slack $setup]
    if {!$dry_run} {
        # The cell starts two cells' width away from its load, because
        # incremental global routing leaves a new net without guides when
        # the cell is legalized into its load's routing cell. An SRAM pin
        # gets its delay cell beside the pin, since a macro's origin can
        # lie far from its pin and a delay cell there drives the pin close
        # to its slew limit.
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [beside_pin $iterm] x y
        } else {
            lassign [[$iterm getInst] getLocation] x y
            set x [expr {$x + round(15.0 * $dbu)}]
        }
        set cell [insert_cell $delay_master [free_name eco_hold] [$iterm getNet] [list $iterm] $x $y]
        # A reset pin's delay cell is marked dont_touch, because the later
        # setup rounds would resize it to a buffer and removal in shift
        # would then miss at sign-off. Those rounds see the reset
        # synchronizer pins miss setup only because the repair constraints
        # time rst_n and presetn from half a period, for hold repair of
        # removal through the test bypass, while the sign-off bounds these
        # paths in func by a max delay of one period from the port, which
        # they meet with a wide margin.
        if {$reset} {
            set_dont_touch [get_cells [$cell getName]]
        }
    }
}
elapsed "hold"

# ------------------------------------------------------------------
# SRAM pin limits
# ------------------------------------------------------------------

# Slew into each SRAM input and load on each SRAM output at slow. An
# input over the share of its limit gets a buffer of its own beside the
# pin, and so does an output, which then drives that buffer alone. The
# kit's SRAM views give every data and address input a 0.5952 ns limit
# and every output 64 fF.
set slew_limit 0.5952
set load_limit 0.064
if {!$dry_run} {
    estimate_parasitics -placement
    read_corner_spefs $build/6_eco_extract.spef $flow_corners
}
# Drivers take a stronger size first (sram_drivers.tcl) above 75% of the
# limit in the flow's extraction, which leaves room for the sign-off's
# extraction to read more; a buffer stays the last resort.
set sram_sized {}
if {!$dry_run} {
    set sram_sized [size_sram_drivers 0.75 $slew_limit $dont_use_cells]
}
puts "SRAM input drivers resized: [llength $sram_sized]"
set_max_capacitance [expr {$load_share * $load_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -corner slow
set loaded {}
foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^(\S+/\S*DOUT\[\d+\])\s+\S+\s+(\S+)} $line -> name value]} {
        lappend loaded $name $value
    }
}

set pin_fixes {}
foreach entry [sram_inputs] {
    lassign $entry pin_name iterm
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $slew_share * $slew_limit} {
        lappend pin_fixes $iterm
        puts [format "  %-60s slew %.3f ns: buffer" $pin_name $slew]
    }
}
foreach {name value} $loaded {
    lappend pin_fixes [sta::sta_to_db_pin [get_pins $name]]
    puts [format "  %-60s load %.1f fF: buffer" $name [expr {1000 * $value}]]
}

if {!$dry_run} {
    foreach iterm $pin_fixes {
        set net   [$iterm getNet]
        set loads [list $iterm]
        if {[$iterm isOutputSignal]} {
            set loads [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
        }
        insert_cell $buffer_master [free_name eco_pin] $net $loads {*}[beside_pin $iterm]
    }
}
elapsed "SRAM pins"

if {$dry_run} {
    puts "ECO_DRY_RUN is set: nothing changed"
    exit
}

# ------------------------------------------------------------------
# Placement and routing of the changes
# ------------------------------------------------------------------

# Every net on a new or moved instance loses its wires, and the whole
# design is routed globally with the routing stage's settings, because an
# incremental global route opened in a fresh session can spend a very long
# time in maze routing and leaves nets made before it opened without
# guides. route_globally fails if a changed net gets no route, and the
# antenna rules are mended after each detailed routing. Returns the nets
# routed again.
proc route_changes {before nets_before route_args {marked {}}} {
    global reports threads
    set nets [dict merge [changed_nets $before $nets_before] $marked]
    route_globally $nets $reports/6_eco_congestion.rpt
    puts "Rerouted: [dict size $nets] nets"
    route_and_mend_antennas $route_args $reports/6_eco_antennas.txt
    return $nets
}

# Signal nets that the routing stage left with a router marker lose their
# wires and are routed again with the changes, since the routed repair's
# last antenna round can end on shorts against the Metal5 supply straps
# between the capture banks.
proc marked_nets {report} {
    set block [ord::get_db_block]
    set nets  [dict create]
    if {![file exists $report]} {
        return $nets
    }
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set name [string range $source 4 end]
            set net  [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "router marker on net $name, which the database lacks"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
            }
        }
    }
    close $handle
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $nets
}

set route_args [list -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
legalize_near $before
set marked [marked_nets $reports/6_route_drc.rpt]
puts "Nets with router markers from routing: [dict size $marked] [dict keys $marked]"
set nets [route_changes $before $nets_before $route_args $marked]
elapsed "routed"

# The resizer judges a resized cell's nets by estimates, which the
# routed wires can miss. The routed layout is extracted again, and while
# a functional setup endpoint at slow or a hold endpoint at fast misses,
# the setup resizing runs once more on the extraction, at most twice.
for {set round 2} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    read_extracted $build/6_eco_extract.odb $build/6_eco_round.spef $flow_corners
    set misses [timing_misses]
    puts "ECO round $round: $misses endpoints miss"
    if {$misses == 0 || $dry_run} {
        break
    }
    set round_before [placement_state]
    set round_nets   [net_state]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $setup_margin -max_utilization 70 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[placement_state] eq $round_before && [net_state] eq $round_nets} {
        puts "ECO round $round: the resizer changed nothing"
        break
    }
    legalize_near $round_before
    set nets [dict merge $nets [route_changes $round_before $round_nets $route_args]]
    elapsed "round $round routed"
}

set resized 0
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $state 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "ECO: $added cells added, [llength $idle] removed, $resized resized, [dict size $nets] nets rerouted"

# Every net that the ECO touched must be routed
set unrouted {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "ECO nets left without wires: $unrouted"
}
set markers [detailed_route_num_drvs]
puts "Router markers after the ECO: $markers"
set_figure eco_cells $added
set_figure route_markers $markers
elapsed "checked"

# The dont_touch marks on the reset pins' delay cells served this stage's
# resizing only and are cleared, because global_connect skips the supply
# pins of dont_touch cells and the sign-off's grid check then fails. The
# spares keep theirs, with their supplies joined when they were made.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
check_legal_placement
connect_supplies
write_db $build/6_eco.odb
elapsed "written"
