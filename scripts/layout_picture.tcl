# ------------------------------------------------------------------
# layout_picture.tcl    Floorplan picture of the block for the README
# ------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Units and their highlight groups
# ------------------------------------------------------------------

# The GUI has eight highlight groups with fixed colours, one per unit.
set units {
    u_capture   0  green         {capture}
    u_array     1  yellow        {array}
    u_sequencer 2  cyan          {sequencer}
    u_patch     3  magenta       {patch}
    u_match     4  red           {match}
    u_regfile   5  dark_green    {register file}
    u_code_bus  6  dark_magenta  {code bus}
    u_through   7  blue          {through bus}
}
set unit_names {}
foreach {unit group color label} $units {
    lappend unit_names $unit
    set group_of($unit) $group
}

# ------------------------------------------------------------------
# Unit of every standard cell
# ------------------------------------------------------------------

# Synthesis flattens the design, and about two thirds of the cells
# carry only a generated name (_12345_). Each of these takes the unit
# that most of its signal neighbours have, in passes that start from
# the named flops. Nets of more than 40 pins and clock nets do not
# vote, so the clock tree and the ties keep no unit.
set max_pins 40

set pending {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(u_[a-z_]+)[.\\]} $name -> unit] && $unit in $unit_names} {
        set unit_of($name) $unit
    } else {
        lappend pending $inst
    }
}
set named [array size unit_of]

foreach inst $pending {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set net_name [$net getName]
        if {![info exists net_cells($net_name)]} {
            set net_cells($net_name) {}
            set iterms [$net getITerms]
            if {[llength $iterms] <= $max_pins} {
                foreach other $iterms {
                    lappend net_cells($net_name) [[$other getInst] getName]
                }
            }
        }
        lappend neighbours {*}$net_cells($net_name)
    }
    set neighbours_of([$inst getName]) $neighbours
}

set passes 0
while 1 {
    set found {}
    foreach {name neighbours} [array get neighbours_of] {
        if {[info exists unit_of($name)]} {
            continue
        }
        set votes [dict create]
        foreach other $neighbours {
            if {[info exists unit_of($other)]} {
                dict incr votes $unit_of($other)
            }
        }
        if {[dict size $votes] > 0} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]]
            lappend found $name [lindex $ranked 0]
        }
    }
    if {[llength $found] == 0} {
        break
    }
    array set unit_of $found
    incr passes
}
puts [format "Cells         %6d named, %d by %d passes of neighbours, %d without a unit" \
          $named [expr {[array size unit_of] - $named}] $passes \
          [expr {[llength $pending] + $named - [array size unit_of]}]]

# ------------------------------------------------------------------
# Display
# ------------------------------------------------------------------

gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Blockages/*} visible false
gui::set_display_controls {Misc/Instances/Names} visible false

foreach {unit group color label} $units {
    set count($unit) 0
}
foreach {name unit} [array get unit_of] {
    gui::highlight_inst $name $group_of($unit)
    incr count($unit)
}
foreach unit $unit_names {
    puts [format "  %-14s %6d cells" $unit $count($unit)]
    if {$count($unit) == 0} {
        error "no cells of $unit"
    }
}

# Through-bus band
# Only Metal5 stays visible, and only for the nets of the through-bus
# cells, so the band reads as one strip from the west to the east pins.
gui::set_display_controls {Layers/Metal5} visible true
gui::set_display_controls {Layers/Metal5} color "#5078ffa0"
set routed 0
foreach {name unit} [array get unit_of] {
    if {$unit ne "u_through"} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![info exists focused($net)]} {
            set focused($net) 1
            gui::focus_net $net
            if {[$net getWire] ne "NULL"} {
                incr routed
            }
        }
    }
}
puts [format "Band          %6d nets, %d routed" [array size focused] $routed]
if {$routed == 0} {
    error "no routed through-bus nets"
}

# ------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------

# SRAM names
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_patch\\\[(\d+)\\\]\.} $name -> index]} {
        set text "patch $index"
    } elseif {[regexp {^u_capture\..*u_bank(\d+)\.} $name -> index]} {
        set text "capture bank $index"
    } else {
        error "unexpected macro $name"
    }
    incr macros
    set box [$inst getBBox]
    add_label -position [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -color white -size 11 $text
}
if {$macros != 10} {
    error "$macros SRAMs found, 10 expected"
}

# Spare clusters, too small to see as cells at this scale, each get a
# mark of their own colour at their centre. With USED (a list of spare
# instances, as the metal ECO writes it), a cluster with a used spare is
# marked in a second colour.
set spare_color orange
set used_color  white
set used_clusters {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    set file [open $::env(USED)]
    foreach name [split [string trim [read $file]] \n] {
        if {![regexp {^spare_(\d+)_} $name -> cluster]} {
            error "USED: '$name' is not a spare instance"
        }
        if {[$block findInst $name] eq "NULL"} {
            error "USED: $name is not in the database"
        }
        dict set used_clusters $cluster 1
    }
    close $file
    if {[dict size $used_clusters] == 0} {
        error "USED: no spare listed in $::env(USED)"
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        lappend spare_x($cluster) [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend spare_y($cluster) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
foreach cluster [array names spare_x] {
    set x [expr {[tcl::mathop::+ {*}$spare_x($cluster)] / double([llength $spare_x($cluster)])}]
    set y [expr {[tcl::mathop::+ {*}$spare_y($cluster)] / double([llength $spare_y($cluster)])}]
    set color [expr {[dict exists $used_clusters $cluster] ? $used_color : $spare_color}]
    add_label -position [list [microns $x] [microns $y]] -color $color -size 12 "\u25c6"
}
puts [format "Spare clusters %5d, %d with a used spare" [array size spare_x] [dict size $used_clusters]]
if {[array size spare_x] == 0} {
    error "no spare clusters"
}

# Legend strip below the die, five entries a row
set die_width     [microns [$die xMax]]
set die_height    [microns [$die yMax]]
set column_width  [expr {$die_width / 5}]
set entries       {}
foreach {unit group color label} $units {
    lappend entries $color $label
}
lappend entries gray "clock tree" $spare_color "spare cluster"
if {[dict size $used_clusters]} {
    lappend entries $used_color "spare cluster used by revision 1.2"
}
set legend_height [expr {30.0 + 65.0 * (([llength $entries] / 2 + 4) / 5)}]
set entry 0
foreach {color label} $entries {
    set x [expr {20.0 + ($entry % 5) * $column_width}]
    set y [expr {-50.0 - 65.0 * ($entry / 5)}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size 10 "\u25a0 $label"
    incr entry
}

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------

# save_image only warns when it cannot write the file.
file delete -force $::env(PNG)
save_image -area [list 0 [expr {-$legend_height}] $die_width $die_height] -width 600 $::env(PNG)
if {![file exists $::env(PNG)]} {
    error "no image written to $::env(PNG)"
}
