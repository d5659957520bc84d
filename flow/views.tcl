# ------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# A failed run must leave no view of an older database behind
set odb     $build/final.odb
set views   $build/views
set scratch $build/views_work
file delete -force $views
file mkdir $views $scratch

set start      [clock milliseconds]
set step_start $start

proc elapsed {step} {
    set now [clock milliseconds]
    puts [format "%-24s %7.1f s %8.1f s" $step \
              [expr {($now - $::step_start) / 1000.0}] [expr {($now - $::start) / 1000.0}]]
    set ::step_start $now
}

# Flow script in a session of its own, with its settings in the environment
proc run_session {script settings {program openroad}} {
    global flow_dir threads
    dict for {name value} $settings {
        set ::env($name) $value
    }
    set failed [catch {
        exec $program -exit -no_init -no_splash -threads $threads [file join $flow_dir $script] \
            >@ stdout 2>@ stderr
    } message]
    foreach name [dict keys $settings] {
        unset -nocomplain ::env($name)
    }
    if {$failed} {
        error "$script failed: $message"
    }
}

# The tool's header stays, with the generator named above it
proc add_header {path comment} {
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file $comment
    puts -nonewline $file $text
    close $file
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Extraction rewrites the routed wires in memory, so it runs in a session
# of its own, on the very database that the other views come from.
set nominal_spef $scratch/$design.spef
run_session extract.tcl [dict create ODB $odb SPEF $nominal_spef]

# Each corner's SPEF carries its capacitance scale in its *C_UNIT line,
# as the sign-off scales the nominal extraction.
set spefs {}
foreach corner $corner_names {
    set path $views/${design}_$corner.spef
    dict set spefs $corner $path
    write_corner_spef $nominal_spef $path $corner
    puts "Parasitics    [file tail $path], *C_UNIT [dict get $cap_scale $corner] PF"
}
file delete $nominal_spef
elapsed "parasitics"

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "$odb holds [$block getName], not $design"
}

set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_ports [$bterm getName] [$bterm getSigType]
    } else {
        dict set signal_ports [$bterm getName] [$bterm getIoType]
    }
}
puts "Ports         [dict size $signal_ports] signal, supplies [dict keys $supply_ports]"
elapsed "design"

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# The writer covers each used layer with one obstruction over the whole
# outline, pins included, and a router then finds no access to the pins.
# Each pin is cut out of the obstruction on its own layer with the
# layer's minimum spacing around it, which the routed block keeps clear
# of every other net.
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $scratch/abstract.lef

set dbu    [$block getDbUnitsPerMicron]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set file   [open $scratch/abstract.lef]
set lines  [split [string trimright [read $file] "\n"] "\n"]
close $file

set before       {}
set after        {}
set part         before
set pin          ""
set layer        ""
set pin_shapes   [dict create]
set obstructions [dict create]
foreach line $lines {
    if {$part eq "obstructions"} {
        if {[regexp {^\s*END\s*$} $line]} {
            set part after
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        } else {
            error "abstract: unexpected obstruction line '$line'"
        }
        continue
    }
    if {$part eq "before" && [regexp {^\s*OBS\s*$} $line]} {
        set part obstructions
        continue
    }
    lappend $part $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend pin_shapes $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } elseif {$pin ne "" && [regexp {^\s*(POLYGON|VIA)\M} $line]} {
        error "abstract: pin $pin has a shape that is not a rectangle"
    }
}
if {$part ne "after"} {
    error "abstract: $scratch/abstract.lef has no complete OBS section"
}

proc micron {value} {
    string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
}

set obstruction_lines {}
dict for {layer rects} $obstructions {
    set blocked [odb::newSetFromRect {*}[lindex $rects 0]]
    foreach rect [lrange $rects 1 end] {
        set blocked [odb::orSet $blocked [odb::newSetFromRect {*}$rect]]
    }
    if {[dict exists $pin_shapes $layer]} {
        set spacing [[$tech findLayer $layer] getSpacing]
        foreach rect [dict get $pin_shapes $layer] {
            lassign $rect x0 y0 x1 y1
            set cut [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                         [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
            set blocked [odb::subtractSet $blocked $cut]
        }
    }
    lappend obstruction_lines "    LAYER $layer ;"
    foreach rect [odb::getRectangles $blocked] {
        lappend obstruction_lines [format "      RECT  %s %s %s %s ;" [micron [$rect xMin]] \
                                       [micron [$rect yMin]] [micron [$rect xMax]] [micron [$rect yMax]]]
    }
}

set file [open $lef w]
puts $file "# $design.lef generated by flow/views.tcl from write_abstract_lef"
puts $file [join $before "\n"]
puts $file "  OBS"
puts $file [join $obstruction_lines "\n"]
puts $file "  END"
puts $file [join $after "\n"]
close $file
elapsed "abstract"

# ------------------------------------------------------------------
# Abstract checks
# ------------------------------------------------------------------

# The abstract is read back as a library of its own and compared with the
# block's terminals.
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "abstract: $lef holds no macro $design"
}
set errors {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend errors "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

set lef_signals 0
set pin_layers  [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend errors "pin $name is no port of the block"
        continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend errors "pin $name is [$mterm getSigType] [$mterm getIoType],\
            the port [$bterm getSigType] [$bterm getIoType]"
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr lef_signals
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set port_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend port_shapes [list [[$box getTechLayer] getName] \
                                     [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                                     [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    if {[lsort $shapes] ne [lsort $port_shapes]} {
        lappend errors "pin $name has [llength $shapes] shapes unlike its [llength $port_shapes] in the layout"
    }
    foreach shape $shapes {
        dict lappend pin_layers [lindex $shape 0] [lrange $shape 1 4]
    }
}
if {$lef_signals != [dict size $signal_ports]} {
    lappend errors "$lef_signals signal pins for [dict size $signal_ports] signal ports"
}
dict for {name type} $supply_ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend errors "supply $name is no pin"
        continue
    }
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                lappend errors "supply $name has a shape on [[$box getTechLayer] getName]"
            }
            incr straps
        }
    }
    puts "Abstract      $name [string tolower $type] pin, $straps TopMetal1 straps"
}

# TopMetal2 and TopVia2 belong to the chip, so the abstract may not name
# them. No obstruction may come closer to a pin than the layer's spacing.
set file [open $lef]
set text [read $file]
close $file
foreach layer {TopVia2 TopMetal2} {
    if {[regexp "\\m$layer\\M" $text]} {
        lappend errors "the abstract names $layer"
    }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstruction_layers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {layer rects} $obstruction_layers {
    if {![dict exists $pin_layers $layer]} {
        continue
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach rect $rects {
        foreach pin_rect [dict get $pin_layers $layer] {
            lassign $rect x0 y0 x1 y1
            lassign [lmap value $pin_rect sign {-1 -1 1 1} {expr {$value + $sign * $spacing}}] px0 py0 px1 py1
            if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                lappend errors "an obstruction on $layer comes near the pin at\
                    [micron [lindex $pin_rect 0]] [micron [lindex $pin_rect 1]]"
            }
        }
    }
}
if {[dict keys $obstruction_layers] ne [dict keys $obstructions]} {
    lappend errors "obstructions on [dict keys $obstruction_layers], the writer's on [dict keys $obstructions]"
}
if {[llength $errors]} {
    error "abstract check, [llength $errors] errors:\n  [join [lrange $errors 0 19] "\n  "]"
}
puts "Abstract      $lef_signals signal pins, obstructions on [dict keys $obstruction_layers], nothing on TopMetal2"
elapsed "abstract checked"

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Fill and decap carry no signal, so both netlists leave them out.
set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $spacers} {
        lappend spacers [$master getName]
    }
}
write_verilog -remove_cells $spacers $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $spacers $views/${design}_pg.v
foreach path [list $views/$design.v $views/${design}_pg.v] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach name $spacers {
        if {[string first $name $text] >= 0} {
            error "netlist: $path still holds $name"
        }
    }
    add_header $path "// [file tail $path] generated by flow/views.tcl from write_verilog"
}
puts "Netlist       left out [lsort $spacers]"
elapsed "netlist"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Each mode is written from a session that has read that mode alone, at
# the flow corners with their parasitics.
set modes [dict create func $sdc_func shift constraints/${design}_shift.sdc]
set sdcs  {}
dict for {mode constraints} $modes {
    dict set sdcs $mode $views/${design}_$mode.sdc
    set settings [dict create MODE $mode ODB $odb CONSTRAINTS $constraints SDC [dict get $sdcs $mode]]
    foreach corner $flow_corners {
        dict set settings SPEF_$corner [dict get $spefs $corner]
    }
    run_session views_sdc.tcl $settings
    elapsed "constraints $mode"
}

# The timing models are written without the driving cells and output
# loads of these SDCs. The writer would count the port drivers into its
# arcs, the clk latency alone by about 0.23 ns at slow, while the chip
# drives the ports itself. It also counts the output load into every
# clock-to-output delay before its load table adds that load a second
# time, about 25 ps at 20 fF and slow.
set inputs     [llength [lsearch -all [dict values $signal_ports] INPUT]]
set outputs    [llength [lsearch -all [dict values $signal_ports] OUTPUT]]
set model_text {}
dict for {mode sdc} $sdcs {
    set file [open $sdc]
    set sdc_lines [split [read $file] "\n"]
    close $file
    set drivers [llength [lsearch -all -regexp $sdc_lines {^\s*set_driving_cell\M}]]
    set loads   [llength [lsearch -all -regexp $sdc_lines {^\s*set_load\M}]]
    if {$drivers != $inputs || $loads != $outputs} {
        error "constraints: $sdc has $drivers driving cells for $inputs inputs\
            and $loads loads for $outputs outputs"
    }
    set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*(set_driving_cell|set_load)\M}]
    if {[lsearch -regexp $kept {set_driving_cell|set_load\M}] >= 0} {
        error "constraints: the model constraints of $mode still set a driver or a load"
    }
    dict set model_text $mode [join $kept "\n"]
    puts "Constraints   mode $mode, $drivers driving cells and $loads loads left out of the models"
}

# Each driver is replaced by the transition it gives at its port. Timed
# from a step, the slow model's clk latency is about 0.12 ns short, since
# the first clock buffer sees a 0.35 ns transition from the driver.
set model_sdcs {}
dict for {mode sdc} $sdcs {
    foreach corner $corner_names {
        set transitions $scratch/${design}_${mode}_${corner}_transitions.sdc
        run_session views_slews.tcl [dict create CORNER $corner NETLIST $views/$design.v \
                                         SPEF [dict get $spefs $corner] SDC $sdc SLEWS $transitions] sta
        set file [open $transitions]
        set text [read $file]
        close $file
        set count [llength [regexp -all -inline -line {^set_input_transition\M} $text]]
        if {$count != 4 * $inputs} {
            error "constraints: $transitions sets $count transitions for $inputs inputs"
        }

        set path $scratch/${design}_${mode}_${corner}_model.sdc
        set file [open $path w]
        puts $file [dict get $model_text $mode]
        puts -nonewline $file $text
        close $file
        dict set model_sdcs $mode $corner $path
    }
    elapsed "transitions $mode"
}

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# One session for each mode and corner, since a session with several
# corners loaded gives the fast model the slow corner's clock-to-output
# arcs. Each model is written from its own corner's SPEF.
set libraries {}
dict for {mode sdc} $sdcs {
    foreach corner $corner_names {
        set suffix [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_lib($corner)]] ""]
        set lib    $views/${design}_${mode}_$suffix.lib
        dict set libraries $mode $corner $lib
        run_session views_corner.tcl [dict create MODE $mode CORNER $corner ODB $odb \
                                          SPEF [dict get $spefs $corner] \
                                          SDC [dict get $model_sdcs $mode $corner] LIB $lib WORK $scratch]
        elapsed "model $mode $corner"
    }
}

# ------------------------------------------------------------------
# Model checks
# ------------------------------------------------------------------

# Read back, a model must hold every port of the block with its
# direction, the supplies as pg pins, and timing from clk and pclk alone,
# with clock latency, setup, hold and clock-to-output from each. This
# session holds several corners, so each model is read into the first.
proc check_model {path} {
    global block design flow_corners
    read_liberty -corner [lindex $flow_corners 0] $path
    set library [file rootname [file tail $path]]
    set model [sta::find_liberty $library]
    if {$model eq "NULL" || [set cell [$model find_liberty_cell $design]] eq "NULL"} {
        error "model: $path holds no cell $design in $library"
    }

    set ports [dict create]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set ports [$member name] [sta::liberty_port_direction $member]
            }
            $members finish
        } elseif {[$port is_pwr_gnd]} {
            dict set ports [$port name] supply
        } else {
            dict set ports [$port name] [sta::liberty_port_direction $port]
        }
    }
    $iterator finish

    set errors {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set expected [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : [string tolower [$bterm getIoType]]}]
        if {![dict exists $ports $name]} {
            lappend errors "no pin $name"
        } elseif {[dict get $ports $name] ne $expected} {
            lappend errors "$name is [dict get $ports $name], the port $expected"
        }
    }
    if {[dict size $ports] != [llength [$block getBTerms]]} {
        lappend errors "[dict size $ports] pins for [llength [$block getBTerms]] ports"
    }

    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set clock [expr {$from eq "NULL" ? [[$arc_set to] name] : [$from name]}]
        dict incr arcs [list $clock [$arc_set role]]
    }
    foreach clock {clk pclk} {
        foreach role {"min clock tree path" "max clock tree path" setup hold "Reg Clk to Q"} {
            if {![dict exists $arcs [list $clock $role]]} {
                lappend errors "no $role arc from $clock"
            }
        }
    }
    dict for {key count} $arcs {
        if {[lindex $key 0] ni {clk pclk}} {
            lappend errors "$count [lindex $key 1] arcs from [lindex $key 0], which is no clock"
        }
    }
    if {[llength $errors]} {
        error "model check of $path:\n  [join $errors "\n  "]"
    }

    set counts {}
    foreach clock {clk pclk} {
        lappend counts [format "%s setup %d, hold %d, clock-to-output %d" $clock \
                            [dict get $arcs [list $clock setup]] [dict get $arcs [list $clock hold]] \
                            [dict get $arcs [list $clock "Reg Clk to Q"]]]
    }
    puts "Model         [file tail $path]: [dict size $ports] pins"
    puts "              [join $counts {; }]"
}

# The models of both modes share a cell name, and reading a second one
# warns for every arc that only one of them has.
suppress_message STA 1111
dict for {mode corners} $libraries {
    dict for {corner path} $corners {
        check_model $path
    }
}
unsuppress_message STA 1111
elapsed "models checked"

# ------------------------------------------------------------------
# Model comparison
# ------------------------------------------------------------------

# Clock-to-output and clock latency of a model, by pin, clock and kind,
# the tables read at the output load of the port budgets (pF).
set port_load 0.020

proc model_delays {path load} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set delays [dict create]
    set pin ""
    set related ""
    set kind ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set kind ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
            set index [lmap value [split $values ,] {string trim $value}]
        } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
            set values [lmap value [split $values ,] {string trim $value}]
            if {[llength $values] == 1} {
                set delay [lindex $values 0]
            } else {
                set segment 0
                while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
                    incr segment
                }
                lassign [lrange $index $segment $segment+1] x0 x1
                lassign [lrange $values $segment $segment+1] y0 y1
                set delay [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
            }
            if {$kind in {rising_edge falling_edge max_clock_tree_path}} {
                set key [list $pin $related $kind]
                if {![dict exists $delays $key] || $delay > [dict get $delays $key]} {
                    dict set delays $key $delay
                }
            }
            set table ""
        }
    }
    return $delays
}

# Every arc must be slower at slow than at typ, and at typ than at fast.
set order {}
foreach corner {fast typ slow} {
    if {$corner in $corner_names} {
        lappend order $corner
    }
}

proc figure {corner key} {
    if {![dict exists $::delays($corner) $key]} {
        return [format %9s -]
    }
    format %9.3f [dict get $::delays($corner) $key]
}

set errors {}
dict for {mode corners} $libraries {
    foreach corner $order {
        set delays($corner) [model_delays [dict get $corners $corner] $port_load]
    }
    set keys [lsort [dict keys $delays([lindex $order 0])]]
    foreach corner [lrange $order 1 end] {
        if {[lsort [dict keys $delays($corner)]] ne $keys} {
            lappend errors "mode $mode: the arcs of $corner differ from those of [lindex $order 0]"
        }
    }
    foreach key $keys {
        for {set i 1} {$i < [llength $order]} {incr i} {
            set faster [lindex $order $i-1]
            set slower [lindex $order $i]
            if {![dict exists $delays($slower) $key]} continue
            if {[dict get $delays($faster) $key] >= [dict get $delays($slower) $key]} {
                lappend errors [format "mode %s: %s from %s: %.3f ns at %s, %.3f ns at %s" $mode \
                                    [lindex $key 0] [lindex $key 1] [dict get $delays($faster) $key] \
                                    $faster [dict get $delays($slower) $key] $slower]
            }
        }
    }

    puts [format "%-34s %s" "Mode $mode figures at 20 fF, ns" [join [lmap corner $order {format %9s $corner}] ""]]
    foreach clock {clk pclk} {
        set line [format "  %-32s" "$clock latency, max"]
        foreach corner $order {
            append line [figure $corner [list $clock "" max_clock_tree_path]]
        }
        puts $line
        foreach label {least most} {
            set line [format "  %-32s" "$clock to output, $label"]
            foreach corner $order {
                set ranked {}
                dict for {key delay} $delays($corner) {
                    if {[lindex $key 1] eq $clock && [lindex $key 2] eq "rising_edge"} {
                        lappend ranked [list $delay $key]
                    }
                }
                set ranked [lsort -real -index 0 $ranked]
                append line [figure $corner [lindex $ranked [expr {$label eq "least" ? 0 : "end"}] 1]]
            }
            puts $line
        }
    }
    foreach key {{res_valid clk rising_edge} {pready pclk rising_edge}} {
        set line [format "  %-32s" "[lindex $key 1] to [lindex $key 0]"]
        foreach corner $order {
            append line [figure $corner $key]
        }
        puts $line
    }
}
if {[llength $errors]} {
    error "model comparison, [llength $errors] arcs out of order:\n  [join [lrange $errors 0 19] "\n  "]"
}
elapsed "models compared"

# ------------------------------------------------------------------
# Port timing check
# ------------------------------------------------------------------

# Each model stands in a top of its own and is compared with the flat
# netlist at its corner, under the SDC of its mode.
foreach mode [dict keys $sdcs] {
    set failed [catch {
        exec python3 [file join $flow_dir .. scripts check_views.py] $views --design $design \
            --mode $mode --corners {*}$corner_names --work $scratch/check_$mode >@ stdout 2>@ stderr
    } message]
    if {$failed} {
        error "port timing check of mode $mode: $message"
    }
    elapsed "port timing $mode"
}
