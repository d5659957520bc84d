# ------------------------------------------------------------------
# kit_eco.tcl    Kit-update ECO on the frozen routed database
# ------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir config.tcl]

if {![info exists ::env(KIT)] || ![info exists ::env(FROZEN)]} {
    error "kit_eco.tcl needs KIT and FROZEN"
}
set kit    $::env(KIT)
set frozen $::env(FROZEN)
set start  [clock seconds]

proc elapsed {step} {
    puts [format "%-24s %6d s" $step [expr {[clock seconds] - $::start}]]
}

# ------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------

# Each banned cell gives way to the allowed cell of its function with
# the next drive: a buffer or inverter of drive 1 to drive 2, and a
# delay cell to a buffer of drive 2, whose missing delay hold repair
# then restores.
set replacement [dict create buffer sg13g2_buf_2 inverter sg13g2_inv_2 delay sg13g2_buf_2]
set banned [dict create]
set file [open $kit/banned_cells.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(delay|buffer|inverter)\s*$} $line -> cell kind]} {
        error "banned_cells.txt: cannot read '$line'"
    }
    dict set banned $cell [dict get $replacement $kind]
}
close $file
if {[dict size $banned] == 0} {
    error "no banned cell listed in $kit/banned_cells.txt"
}

# ------------------------------------------------------------------
# Timing views of the updated kit
# ------------------------------------------------------------------

source [file join $eco_dir common.tcl]
source [file join $eco_dir route_eco.tcl]
source [file join $eco_dir sram_drivers.tcl]
source [file join $eco_dir hold_cells.tcl]

# The banned cells' own views are read beside the updated Liberty, since
# the timer crashed on a master change from a cell that its libraries
# lack. Repair may not use them.
foreach corner $flow_corners {
    read_liberty -corner $corner $kit/banned/[file tail $cell_lib($corner)]
}

read_db $frozen
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The frozen ECO stage marks the delay cells in front of the reset
# synchronizer pins dont_touch, to keep its own resizing off them, and the
# mark stays in the database. Those cells are banned, so the mark is
# cleared here to avoid ODB-0368 in the swap. The spares keep theirs.
set untouched 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        incr untouched
    }
}
puts "dont_touch cleared on $untouched instances"
set_dont_use [concat $dont_use_cells [dict keys $banned]]

set ::clock_tree_built 1
read_sdc $sdc_repair
set_propagated_clock [all_clocks]
set_layers_and_rc

# The repair constraints time rst_n and presetn from half a period for the
# removal checks of the reset bypass, so their setup adds that input delay
# to the functional max delay from the port, which the sign-off's func
# mode does not. Their setup arrival is taken from the clock edge here, as
# in func, so that setup repair does not chase reset paths that the
# sign-off meets. Hold and removal keep the repair constraints' -min
# delay.
set_input_delay {*}$clk_outside  -max 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside -max 0.0 [get_ports presetn]

set reports $build/reports
remove_fillers

# Sign-off reads the nominal extraction with its capacitance scaled by
# corner (read_corner_spefs). The repairs read the same scaling, and new
# nets are estimated from placement. The frozen wires are extracted
# before the swap, which keeps every instance and pin name.
estimate_parasitics -placement
write_db $build/6_kit_extract.odb
set ::env(ODB)  $build/6_kit_extract.odb
set ::env(SPEF) $build/6_kit_extract.spef
exec openroad -exit -no_init -threads $threads [file join $eco_dir extract.tcl] >@ stdout 2>@ stderr
file delete $build/6_kit_extract.odb
read_corner_spefs $build/6_kit_extract.spef $flow_corners
elapsed "extracted"

# ------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------

set frozen_state [placement_state]
set swapped [dict create]
set counts  [dict create]
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $banned $old]} {
        continue
    }
    set new_master [[ord::get_db] findMaster [dict get $banned $old]]
    if {![$inst swapMaster $new_master]} {
        error "[$inst getName]: $old cannot give way to [$new_master getName]"
    }
    dict set swapped [$inst getName] $old
    dict incr counts "$old to [$new_master getName]"
}
dict for {swap count} $counts {
    puts [format "Replaced  %-40s %6d" $swap $count]
}
set swap_state [placement_state]

set swap_nets [net_state]

# The resizer stops with EST-0104 unless its estimates come first again
estimate_parasitics -placement
foreach corner $flow_corners {
    read_spef -corner $corner $build/6_kit_extract_$corner.spef
}
elapsed "banned cells replaced"

set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "Swapped, functional   setup slow WNS %.3f TNS %.3f" \
          [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
unset_case_analysis [get_ports {scan_en test_mode}]
puts [format "Swapped, repair SDC   hold fast WNS %.3f TNS %.3f, hold slow WNS %.3f" \
          [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
          [worst_slack -min -corner slow]]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Unchanged cells are locked, so that only replacements and new cells
# are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Setup margin of every repair here, above the routed rounds' 0.1 ns,
# because rerouting takes about 0.1 ns from the counter paths and the
# routed rounds do not win it back.
set setup_margin 0.15

# Input port nets are held while repair buffers or delays, so that each
# input keeps its frozen first cell beside the pin and no new cell
# lengthens the net that the timing models reduce to a pin capacitance.
# The mark is cleared at once, because odb refuses any connection to a
# held net (ODB-0373), as diodes and port hold buffers need, and gate
# cloning in setup repair connects its clones' inputs.
proc hold_input_nets {held} {
    global block
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}
            && [$bterm getNet] ne "NULL"} {
            [$bterm getNet] setDoNotTouch $held
        }
    }
}

# Buffers of the frozen database stay, since each one removed counts as
# a change. No incremental global route is open during repair, because it
# stops on nets whose pins the replacements have moved (GRT-0703).
hold_input_nets 1
repair_design -slew_margin 30 -cap_margin 15
hold_input_nets 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -max_utilization 70 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
hold_input_nets 1
repair_timing -hold -hold_margin 0.04 -max_utilization 70
hold_input_nets 0
elapsed "repaired"

# Port paths. The sign-off times each port from the register nearest the
# mean clock arrival of the one corner it loads, and this session loads
# two, so port paths can read up to 80 ps worse there. Every endpoint of a
# port path that holds less than the port margin at fast gets a chain of
# sg13g2_buf_2 in front of that pin alone, at most eight and while a data
# pin keeps 0.5 ns of setup, in place of the frozen ECO stage's delay
# cells, which the kit update bans. A reset pin gets them only where rst_n
# or presetn reaches it through buffers alone, as at the reset
# synchronizers, which meet the func max delay from the port with room to
# spare, and the reset tree behind the test bypass is left to repair.
# Returns the count of buffers placed.
set port_hold_margin 0.12
proc port_hold_buffers {margin} {
    global block
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 2000 -endpoint_path_count 1] {
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        if {[string first / $end] >= 0 && [string first / $start] < 0} {
            lappend pins $end
        }
    }
    set placed 0
    foreach pin_name [lsort -unique $pins] {
        set pin   [get_pins $pin_name]
        set iterm [sta::sta_to_db_pin $pin]
        set reset [expr {[[$iterm getMTerm] getName] eq "RESET_B"}]
        if {$reset && ![from_port [$iterm getNet]]} {
            puts [format "Port hold %-50s %.3f ns: reset tree pin, left to repair" \
                      $pin_name [get_property $pin slack_min]]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set count 0
        while {[get_property $pin slack_min] < $margin && $count < 8
               && ($reset || [get_property $pin slack_max] > 0.5)} {
            set index 0
            while {[$block findInst eco_kit_hold_$index] ne "NULL"} {
                incr index
            }
            set cell [odb::dbInst_create $block $buffer_master eco_kit_hold_$index]
            set load [odb::dbNet_create $block eco_kit_hold_${index}_net]
            [$cell findITerm A] connect [$iterm getNet]
            [$cell findITerm X] connect $load
            $iterm disconnect
            $iterm connect $load
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr count
        }
        incr placed $count
        puts [format "Port hold %-50s %d buffers, hold %.3f ns, setup %.3f ns" $pin_name $count \
                  [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    puts "Port hold buffers: $placed"
    return $placed
}
port_hold_buffers $port_hold_margin

# Useful skew on the setup misses left after a routed round of resizing,
# kept as the last resort. The sequencer registers its frame counter
# events and the rows of their decode keep room, so this is expected to
# place no buffer, and the log and README name any register it serves.
# Each register whose data pin misses setup in func at slow gets its clock
# through one more sg13g2_buf_2, shared by the chosen registers of its
# clock net, if the paths it launches keep 0.4 ns of setup at slow and its
# data pin 0.2 ns of hold at fast, both with the test controls free, and
# with at most two such stages in front of a register. The hold repair
# that follows mends the scan inputs. Returns the count of buffers placed.
proc skew_capture_clocks {} {
    global block
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
                      -group_path_count 200 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[string first / $name] >= 0 && ![string match u_core_reset.* $name]} {
            lappend ends $name
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    set groups [dict create]
    foreach name [lsort -unique $ends] {
        set pin  [get_pins $name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            puts "Skew $name: no clock pin"
            continue
        }
        set net [$clock getNet]
        set stages 0
        set driver_net $net
        while {[string match eco_kit_skew_* [$driver_net getName]]} {
            incr stages
            set driver_net [[[$block findInst [string map {_net ""} [$driver_net getName]]] findITerm A] getNet]
        }
        set launch 1e9
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set launch [expr {min($launch, [get_property $output slack_max])}]
        }
        set hold [get_property $pin slack_min]
        puts [format "Skew %-48s setup %.3f ns, launch %.3f ns, hold %.3f ns, %d stages" \
                  $name [get_property $pin slack_max] $launch $hold $stages]
        if {$stages < 2 && $launch > 0.4 && $hold > 0.2} {
            dict lappend groups [$net getName] $clock
        }
    }
    set placed 0
    dict for {net_name clocks} $groups {
        set x 0
        set y 0
        foreach clock $clocks {
            lassign [[$clock getInst] getLocation] cx cy
            incr x $cx
            incr y $cy
        }
        set index 0
        while {[$block findInst eco_kit_skew_$index] ne "NULL"} {
            incr index
        }
        set cell [odb::dbInst_create $block $master eco_kit_skew_$index]
        set load [odb::dbNet_create $block eco_kit_skew_${index}_net]
        $load setSigType CLOCK
        [$cell findITerm A] connect [$block findNet $net_name]
        [$cell findITerm X] connect $load
        foreach clock $clocks {
            $clock disconnect
            $clock connect $load
        }
        $cell setLocation [expr {$x / [llength $clocks]}] [expr {$y / [llength $clocks]}]
        $cell setPlacementStatus PLACED
        incr placed
        puts "Skew buffer eco_kit_skew_$index on $net_name: [llength $clocks] registers"
    }
    puts "Skew buffers: $placed"
    return $placed
}

# SRAM inputs whose slew the new capacitance takes over 75% of the limit
# in this extraction get a stronger driver (sram_drivers.tcl).
set sram_sized [size_sram_drivers 0.75 0.5952 [concat $dont_use_cells [dict keys $banned]]]
puts "SRAM input drivers resized: [llength $sram_sized]"

# Replacements, new cells and resized cells are legalized in the crowded
# way of legalize_near, because the rows between the capture banks and by
# the input ports are full. New cells and overlapping replacements go to
# the nearest free sites, and only a replacement without one within 19 um
# gets room with its neighbours free.
proc legalize_changes {} {
    global locked frozen_state
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    legalize_near $frozen_state 1
}
# The five worst functional setup paths at slow, to compare the estimate
# before routing with the extraction of each routed round
proc report_func_paths {file} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $file
    puts [format "Functional setup slow WNS %.3f TNS %.3f (%s)" \
              [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [file tail $file]]
    unset_case_analysis [get_ports {scan_en test_mode}]
}

legalize_changes
report_func_paths $reports/6_kit_paths_legalized.rpt
elapsed "legalized"

foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Detailed routing of the changed nets, antenna repair, and the check that
# every one of them is routed. The design is routed globally again,
# congestion allowed, before each detailed routing of the diodes, because
# the antenna repair routes the diodes' nets without allowing congestion
# and the detailed router then refuses guides marked as congested
# (DRT-0352).
proc route_changes {nets route_args} {
    global threads reports
    set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
    set_thread_count $route_threads
    detailed_route_changes $route_args
    set rounds 0
    while {[check_antennas -report_file $reports/6_kit_antennas.txt] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        connect_supplies
        route_globally [dict create] $reports/6_kit_congestion_antennas.rpt 1
        detailed_route_changes $route_args
        incr rounds
    }
    set_thread_count $threads
    set unrouted {}
    dict for {name net} $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted]} {
        error "ECO nets left without wires: [lrange $unrouted 0 19]"
    }
    set_figure route_markers [detailed_route_num_drvs]
    puts "Router markers: [detailed_route_num_drvs]"
}

# The replacements' nets lose their wires, and since the incremental global
# route gave no guides to nets made or changed before it opened, the
# whole design is routed globally again with the routing stage's settings.
# The detailed router keeps the wires that are left.
set nets [changed_nets $swap_state $swap_nets]
dict for {name old} $swapped {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set nets [$net getName] $net
        }
    }
}
# The routing runs with the test controls held as in func, which the first
# extraction round releases (timing_misses), because the layout routes to
# worse functional setup with them free.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The whole design is routed globally, though only the changed nets lose
# their wires, so part of any overflow is made of nets that stay as
# routed. Overflow beside the west pins (GRT-0116) is therefore allowed,
# and the detailed router settles the changed nets there against the real
# wires.
route_globally $nets $reports/6_kit_congestion.rpt 1
puts "Kit ECO: [dict size $nets] nets rerouted"
elapsed "global route"

set route_args [list -output_drc $reports/6_kit_drc.rpt -drc_report_iter_step 10 -verbose 1]
route_changes $nets $route_args
elapsed "routed"

# ------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------

# Legalization moves replacements in full rows, which the repair before it
# cannot see, so the routed layout is extracted and repaired again, with
# only the changed nets routed again, until a round finds no setup miss in
# func and no hold miss, at most four times. The two reset synchronizer
# pins fed from rst_n do not count (timing_misses in route_eco.tcl). A
# round's resized and new cells are legalized with the cells beside them
# free to shift (legalize_near), but only cells at their frozen place are
# freed and the search is bounded, so that no freed cell moves more than
# 20 um from its frozen place.
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    write_db $build/6_kit_extract.odb
    set ::env(ODB)  $build/6_kit_extract.odb
    set ::env(SPEF) $build/6_kit_routed.spef
    exec openroad -exit -no_init -threads $threads [file join $eco_dir extract.tcl] >@ stdout 2>@ stderr
    file delete $build/6_kit_extract.odb
    read_corner_spefs $build/6_kit_routed.spef $flow_corners
    report_func_paths $reports/6_kit_paths_round$round.rpt
    set misses [timing_misses]
    puts "Routed repair round $round: $misses endpoints miss"
    elapsed "round $round extracted"
    if {$misses == 0} {
        break
    }

    set routed_state [placement_state]
    set routed_nets  [net_state]
    # The global routes are made afresh, because the last round's antenna
    # diodes joined nets after its global route, and rebuffering then
    # stops with RSZ-0074 on a net whose route reaches one of its two
    # pins. Setup is repaired by resizing and pin swaps only, as in the
    # frozen ECO stage.
    # Skew buffers serve only misses that a round of resizing has left.
    # They need estimates of their own before the extraction is read
    # again, or repair_design stops on them with EST-0104.
    if {$round > 1 && [skew_capture_clocks]} {
        estimate_parasitics -placement
        foreach corner $flow_corners {
            read_spef -corner $corner $build/6_kit_routed_$corner.spef
        }
    }
    route_globally [dict create] $reports/6_kit_congestion_round.rpt 1
    hold_input_nets 1
    repair_design -slew_margin 30 -cap_margin 15
    hold_input_nets 0
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $setup_margin -max_utilization 70 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    unset_case_analysis [get_ports {scan_en test_mode}]
    hold_input_nets 1
    repair_timing -hold -hold_margin 0.04 -max_utilization 70
    hold_input_nets 0
    port_hold_buffers $port_hold_margin
    legalize_near $routed_state 0 $frozen_state
    set repair_nets [changed_nets $routed_state $routed_nets]
    route_globally $repair_nets $reports/6_kit_congestion.rpt 1
    puts "Routed repair round $round: [dict size $repair_nets] nets rerouted"
    if {[dict size $repair_nets]} {
        route_changes $repair_nets $route_args
    }
    elapsed "round $round routed"
}
if {$round > 4} {
    puts "Routed repair: misses left after four rounds"
}

connect_supplies
write_db $build/6_eco.odb
elapsed "written"
