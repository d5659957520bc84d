# ------------------------------------------------------------------
# kit_dry_run.tcl    One session of the kit-update dry run
# ------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set repo_dir   [file dirname $script_dir]
source $repo_dir/flow/config.tcl

proc fail {message} {
    puts stderr "kit_dry_run: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return $path
}

set mode [need MODE]
set odb  [need_file [need ODB]]
set kit  [need KIT]
set start [clock milliseconds]

proc elapsed {step} {
    puts [format "%-24s %7.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# As flow/extract.tcl, with the rules of the kit under test
if {$mode eq "extract"} {
    set rules [need_file $kit/rcx_patterns.rules]
    set spef  [need SPEF]
    read_db $odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    need_file $spef
    elapsed "extracted"
    exit
}

if {$mode ni {func shift eco}} {
    fail "MODE must be extract, func, shift or eco, not '$mode'"
}

set out     [need OUT]
set libs    [need LIBS]
set corners [need CORNER]
set spefs   [need SPEF]
set swap    [expr {$mode eq "eco" || ([info exists ::env(SWAP)] && $::env(SWAP))}]
file mkdir $out

set figures [open $out/figures.txt w]

proc figure {name args} {
    puts $::figures "$name [join $args { }]"
}

if {[llength $spefs] != [llength $corners]} {
    fail "SPEF must name one file for each corner in '$corners'"
}
if {$mode ne "eco" && [llength $corners] != 1} {
    fail "a timing session loads exactly one corner, not '$corners'"
}

# ------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------

set banned [dict create]
set file [open [need_file $kit/banned_cells.txt]]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set fields [split [regsub -all {[\s,:;]+} $line " "] " "]
    if {[llength $fields] != 2 || [lindex $fields 1] ni {delay buffer inverter}} {
        fail "$kit/banned_cells.txt line $number is not 'cell kind': $line"
    }
    dict set banned {*}$fields
}
close $file
if {![dict size $banned]} {
    fail "$kit/banned_cells.txt lists no cell"
}

# ------------------------------------------------------------------
# Frozen database
# ------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]
set db    [ord::get_db]

# The frozen ECO stage marks the delay cells in front of the reset
# synchronizer pins dont_touch, and the mark stays in the database. It is
# cleared before the swap, as in the ECO, to avoid ODB-0368.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}

# Placed standard cells, fill aside, and banned instances
set placed 0
set banned_instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [$inst isPlaced]} {
        incr placed
    }
    if {[dict exists $banned [$master getName]]} {
        incr banned_instances
    }
}

# Allowed equivalent of a banned cell: a delay cell becomes the buffer
# of drive 2, a buffer or inverter the next drive up, and a banned
# equivalent is passed over for the next one.
proc replacement {master kind} {
    global banned db
    if {$kind eq "delay"} {
        set base  sg13g2_buf
        set drive 1
    } elseif {![regexp {^(.*)_(\d+)$} $master -> base drive]} {
        fail "no drive strength in $master"
    }
    set best ""
    set best_drive 0
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${base}_(\\d+)\$" $name -> size] || $size <= $drive
                || [dict exists $banned $name]} {
                continue
            }
            if {$best eq "" || $size < $best_drive} {
                set best       $candidate
                set best_drive $size
            }
        }
    }
    if {$best eq ""} {
        fail "no allowed equivalent of $master"
    }
    return $best
}

# Swap one for one in memory, before any Liberty is read. With the
# Liberty loaded, the timer's swap callback crashes on a master that has
# no Liberty cell.
set swapped [dict create]
set targets [dict create]
if {$swap} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $banned $master]} {
            continue
        }
        if {![dict exists $targets $master]} {
            dict set targets $master [replacement $master [dict get $banned $master]]
        }
        set target [dict get $targets $master]
        if {![$inst swapMaster $target]} {
            fail "[$inst getName] does not swap from $master to [$target getName]"
        }
        dict set swapped [$inst getName] [list $master [$target getName]]
    }
    dict for {master target} $targets {
        puts [format "Swapped %-24s to %s" $master [$target getName]]
        figure swap $master [$target getName]
    }
    puts "Swapped [dict size $swapped] instances"
}
elapsed "design"

# ------------------------------------------------------------------
# Liberty at the given corners
# ------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    if {![info exists cell_lib($corner)]} {
        fail "unknown corner $corner"
    }
    read_liberty -corner $corner [need_file $libs/[file tail $cell_lib($corner)]]
    foreach lib $macro_libs($corner) {
        read_liberty -corner $corner [need_file $lib]
    }
}

if {$swap} {
    dict for {master kind} $banned {
        if {[llength [get_lib_cells -quiet */$master]]} {
            puts "Note: $master is banned but still in the Liberty of $libs"
        }
    }
}

# Every master in use must be timed
set unbound {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend unbound $master
    }
}
if {[llength $unbound]} {
    fail "no Liberty cell for [join $unbound {, }]"
}
elapsed "liberty"

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

# The messages of a step, with an error on any that a clean read never
# gives. OpenSTA only warns when a name matches nothing.
proc checked {step command} {
    set no_match_ids {349 351 353 354 356 361 363 366 471 472 473}
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        fail "$step: $message"
    }
    foreach line [split $messages \n] {
        if {[regexp -nocase {^\[?error} $line]
            || ([regexp -nocase {^\[?warning:? (?:[A-Z]+-)?0*(\d+)} $line -> id] && $id in $no_match_ids)
            || [regexp -nocase {^\[?warning.*(not found|no net|no pin)} $line]} {
            fail "$step: $line"
        }
    }
}

# The resizer needs estimates of its own before the SPEF replaces them,
# or it stops with EST-0104.
if {$mode eq "eco"} {
    # The fill is removed before the estimate, as in the ECO
    # (flow/kit_eco.tcl), because the resizer's rebuffering can crash in
    # GlobalRouter::getPinGridPositions with the fill in place.
    remove_fillers
    source [need_file $kit/setRC.tcl]
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    estimate_parasitics -placement
}
foreach corner $corners spef $spefs {
    checked "read_spef $spef" {read_spef -corner $corner [need_file $spef]}
}
elapsed "parasitics"

# The port budgets count from the mean clock arrival of the layout, so
# the constraints follow the parasitics.
set ::clock_tree_built 1
set sdc_mode [expr {$mode eq "eco" ? "repair" : $mode}]
set sdc [need_file $repo_dir/constraints/${design}_$sdc_mode.sdc]
checked "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
elapsed "constraints"

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

proc ns {value} {
    return [format %.3f $value]
}

figure placed_cells $placed
figure banned_instances $banned_instances

# Timing at the one corner of a timing session
proc timing_figures {} {
    figure setup_wns [ns [worst_slack -max]]
    figure setup_tns [ns [total_negative_slack -max]]
    figure hold_wns  [ns [worst_slack -min]]
    figure hold_tns  [ns [total_negative_slack -min]]
}

# ------------------------------------------------------------------
# ECO estimate
# ------------------------------------------------------------------

if {$mode eq "eco"} {
    if {[llength $corners] != 2} {
        fail "the ECO estimate loads two corners, not '$corners'"
    }

    # Exclusions of flow/common.tcl, read from the file so that they
    # cannot drift from it
    set file [open [need_file $repo_dir/flow/common.tcl]]
    set common [read $file]
    close $file
    if {![regexp {\nset dont_use_cells\s+\{([^\}]*)\}} $common -> flow_dont_use]} {
        fail "flow/common.tcl sets no dont_use_cells"
    }
    set dont_use [lsort -unique [concat $flow_dont_use [dict keys $banned]]]
    figure dont_use {*}$dont_use

    # A banned cell that the Liberty no longer holds needs no dont_use
    foreach cell $dont_use {
        if {[llength [get_lib_cells -quiet */$cell]]} {
            set_dont_use $cell
        }
    }

    # Setup in the functional mode and hold with the test controls free,
    # as the flow's routed repair does
    proc repair_figures {when} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        foreach corner $::corners {
            figure ${when}_${corner}_setup_wns [ns [worst_slack -max -corner $corner]]
            figure ${when}_${corner}_setup_tns [ns [total_negative_slack -max -corner $corner]]
        }
        unset_case_analysis [get_ports {scan_en test_mode}]
        foreach corner $::corners {
            figure ${when}_${corner}_hold_wns [ns [worst_slack -min -corner $corner]]
            figure ${when}_${corner}_hold_tns [ns [total_negative_slack -min -corner $corner]]
        }
    }

    repair_figures before

    # Pin swaps stopped in the router's net update
    # (GlobalRouter::addDirtyNet) until the session had a global route
    # of its own, as in the frozen ECO stage: the design is routed
    # globally first, with the routing stage's layer adjustments.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    global_route -congestion_iterations 50
    elapsed "global route"
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
    }
    elapsed "before repair"

    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_design
    elapsed "repair_design"
    # Setup repair resizes and swaps pins only, as the ECO's later rounds
    # do, because rebuffering and buffer removal can crash in the router's
    # pin lookup (GlobalRouter::getPinGridPositions) with or without the
    # fill, or stop with RSZ-0074 on a net whose global route reaches one
    # of its two pins. The estimate may therefore count fewer inserted
    # buffers than the ECO's first round adds.
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    elapsed "repair_timing -setup"
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.035
    elapsed "repair_timing -hold"
    repair_figures after

    # Each instance counts once, however many of the steps changed it
    set changes [open $out/eco_changes.txt w]
    puts $changes [format "%-48s %-10s %-24s %s" Instance Change Before After]
    set counts  [dict create swapped [dict size $swapped] inserted 0 resized 0 removed 0]
    set changed [dict create]
    dict for {name masters} $swapped {
        dict set changed $name 1
    }
    set now [dict create]
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        dict set now $name $master
        if {![dict exists $state $name]} {
            set change inserted
            set before -
        } elseif {[dict get $state $name] ne $master} {
            set change resized
            set before [dict get $state $name]
        } else {
            continue
        }
        dict incr counts $change
        dict set changed $name 1
        puts $changes [format "%-48s %-10s %-24s %s" $name $change $before $master]
    }
    dict for {name master} $state {
        if {![dict exists $now $name]} {
            dict incr counts removed
            dict set changed $name 1
            puts $changes [format "%-48s %-10s %-24s %s" $name removed $master -]
        }
    }
    dict for {name masters} $swapped {
        if {[dict exists $now $name] && [dict get $state $name] eq [dict get $now $name]} {
            puts $changes [format "%-48s %-10s %-24s %s" $name swapped {*}$masters]
        }
    }
    close $changes

    dict for {name value} $counts {
        figure $name $value
    }
    set total [dict size $changed]
    figure changed $total
    figure limit [expr {int(floor(0.04 * $placed))}]
    close $figures
    puts [format "ECO estimate: %d of %d placed cells change (%.1f %%)" $total $placed \
              [expr {100.0 * $total / $placed}]]
    elapsed "done"
    exit
}

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------

set path_fields {slew cap input_pins}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields $path_fields -digits 3 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields $path_fields -digits 3 > $out/hold.txt

timing_figures
figure setup_violations [sta::endpoint_violation_count max]
figure hold_violations  [sta::endpoint_violation_count min]
elapsed "timing"

# ------------------------------------------------------------------
# Slew and load limits
# ------------------------------------------------------------------

set srams [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]
if {[llength $srams] != 10} {
    fail "[llength $srams] SRAM instances, not 10"
}

# Every pin with a limit, worst slack first. The listing is checked line
# by line, so that a change of format stops the run.
proc limit_rows {check file} {
    report_check_types -$check -max_count 10000000 -digits 4 -no_line_splits > $file
    set stream [open $file]
    set lines  [split [read $stream] \n]
    close $stream
    set title [string map {_ " "} $check]
    set rows  {}
    set part  before
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        switch $part {
            before {
                if {$line eq $title} {
                    set part header
                    continue
                }
            }
            header {
                if {[regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
                    set part rule
                    continue
                }
            }
            rule {
                if {[regexp {^-+$} $line]} {
                    set part rows
                    continue
                }
            }
            rows {
                if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
                         $line -> pin limit value slack status]} {
                    lappend rows [list $pin $value $limit $slack $status]
                    continue
                }
            }
        }
        fail "$file: unexpected line '$line'"
    }
    if {$part ne "rows" || ![llength $rows]} {
        fail "$file holds no $title rows"
    }
    return $rows
}

proc limit_figures {check name count} {
    set rows [limit_rows $check $::out/$check.txt]
    # A slack that prints as -0.0000 is listed as violated but may not be
    # counted, so such rows only widen the range.
    set firm 0
    set borderline 0
    foreach row $rows {
        if {[lindex $row 4] eq "VIOLATED"} {
            if {[lindex $row 3] == 0.0} {
                incr borderline
            } else {
                incr firm
            }
        }
    }
    if {$count < $firm || $count > $firm + $borderline} {
        fail "$check: $firm pins listed as violated, the count is $count"
    }
    figure ${name}_violations $count
    figure ${name}_worst {*}[lrange [lindex $rows 0] 0 3]
    set rank 0
    foreach row $rows {
        set pin [lindex $row 0]
        if {[string range $pin 0 [string last / $pin]-1] in $::srams} {
            figure sram_${name}_[incr rank] {*}[lrange $row 0 3]
            if {$rank == 5} {
                break
            }
        }
    }
    if {$rank < 5} {
        fail "$check: only $rank SRAM pins listed"
    }
}

limit_figures max_slew        slew [sta::max_slew_violation_count]
limit_figures max_capacitance load [sta::max_capacitance_violation_count]
elapsed "limits"

# ------------------------------------------------------------------
# Census of the banned cells
# ------------------------------------------------------------------

# Clock tree: on the clock network. Hold: a name from the hold repair or
# the ECO stage, or a delay cell. Logic: the rest.
set census [open $out/banned_cells.txt w]
puts $census [format "%-48s %-24s %-9s %s" Instance Cell Kind Class]
set counts [dict create]
set masters [dict keys $banned]
dict for {master target} $targets {
    lappend masters [$target getName]
}
foreach current [lsort -unique $masters] {
    foreach cell [get_cells -quiet -filter "ref_name == $current"] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set master $current
        if {[dict exists $swapped $name]} {
            set master [lindex [dict get $swapped $name] 0]
        }
        if {![dict exists $banned $master]} {
            continue
        }
        set kind  [dict get $banned $master]
        set class logic
        foreach pin [get_pins -of_objects $cell] {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[sta::is_clock $pin] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
                set class clock
                break
            }
        }
        if {$class eq "logic" && ([string match *hold* $name] || $kind eq "delay")} {
            set class hold
        }
        dict incr counts "$master $kind $class"
        puts $census [format "%-48s %-24s %-9s %s" $name $master $kind $class]
    }
}
close $census
set classified 0
dict for {key count} $counts {
    figure census {*}$key $count
    incr classified $count
}
if {$classified != $banned_instances} {
    fail "$classified banned instances classified of $banned_instances"
}
close $figures
elapsed "done"
