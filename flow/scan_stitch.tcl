# ------------------------------------------------------------------
# scan_stitch.tcl    Nine scan chains stitched by placement
# ------------------------------------------------------------------
# Sourced after global placement, before repair_design.

namespace eval scan_stitch {
    variable clk_chains  8
    variable pclk_chains 1
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc scan_stitch::clock_root {net} {
    variable roots
    if {[info exists roots($net)]} {
        return $roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set pin [$driver findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set root [clock_root [$pin getNet]]
                    break
                }
            }
        }
    }
    set roots($net) $root
    return $root
}

# First stage of trk_sync or trk_reset_sync. The through-bus flops are
# named stage1_* and do not count.
proc scan_stitch::is_first_stage {inst} {
    return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]
}

proc scan_stitch::location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Chains of one domain: strips of equal count from west to east, each cut
# into an even number of columns about 30 um wide, also of equal count.
# A chain goes north in its first column, south in the next and so on,
# so that it starts and ends at the south edge, where the scan pins are,
# and each step is short.
proc scan_stitch::order {flops count} {
    set placed [lmap inst $flops {list $inst {*}[location $inst]}]
    set placed [lsort -integer -index 1 $placed]
    set total  [llength $placed]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set size  [llength $strip]
        set width [expr {([lindex $strip end 1] - [lindex $strip 0 1]) / double($dbu)}]
        set columns [expr {max(2, 2 * int(round($width / 60.0)))}]
        set columns [expr {min($columns, 2 * ($size / 2))}]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set from  [expr {$column * $size / $columns}]
            set to    [expr {($column + 1) * $size / $columns - 1}]
            set slice [lrange $strip $from $to]
            if {$column % 2 == 0} {
                set slice [lsort -integer -index 2 $slice]
            } else {
                set slice [lsort -integer -decreasing -index 2 $slice]
            }
            lappend order {*}[lmap entry $slice {lindex $entry 0}]
        }

        # No chain may end on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        set swap $end
        while {$swap > 0 && [is_first_stage [lindex $order $swap]]} {
            incr swap -1
        }
        if {$swap != $end} {
            set moved [lindex $order $swap]
            set order [lreplace $order $swap $swap]
            lappend order $moved
        }
        lappend chains $order
    }
    return $chains
}

# Stitch one chain from scan_in[index] to scan_out[index]
proc scan_stitch::stitch {block index flops} {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out    [$block findBTerm "scan_out\[$index\]"]
    set previous $in_net
    foreach inst $flops {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low. The tie cell and its net go, and the
    # port moves to the last flop's output.
    set tied [$out getNet]
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $out connect $previous
    odb::dbNet_destroy $tied
}

# Walks every chain from its scan_in and returns a list of errors
proc scan_stitch::verify {block chains} {
    set errors {}
    set seen [dict create]
    foreach {index root} $chains {
        set net  [[$block findBTerm "scan_in\[$index\]"] getNet]
        set out  [$block findBTerm "scan_out\[$index\]"]
        set last ""
        set length 0
        while {[$out getNet] ne $net} {
            set loads [lmap iterm [$net getITerms] {
                expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
            }]
            if {[llength $loads] != 1} {
                lappend errors "chain $index breaks after $length flops at [$net getName]"
                break
            }
            set last [[lindex $loads 0] getInst]
            if {[dict exists $seen [$last getName]]} {
                lappend errors "chain $index reaches [$last getName] twice"
                break
            }
            dict set seen [$last getName] 1
            if {[clock_root [[$last findITerm CLK] getNet]] ne $root} {
                lappend errors "chain $index on $root holds [$last getName]"
            }
            set net [[$last findITerm Q] getNet]
            incr length
        }
        if {$last ne "" && [is_first_stage $last]} {
            lappend errors "chain $index ends on [$last getName]"
        }
        puts [format "Scan chain %d  %-5s %5d flops" $index $root $length]
    }
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
            && ![dict exists $seen [$inst getName]]} {
            lappend errors "[$inst getName] is in no chain"
        }
    }
    return $errors
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

proc scan_stitch::run {} {
    variable clk_chains
    variable pclk_chains
    set block [ord::get_db_block]

    set domains [dict create clk {} pclk {}]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} {
            error "scan flop [$inst getName] is clocked from '$root'"
        }
        dict lappend domains $root $inst
    }

    set chains {}
    set index 0
    foreach {root count} [list clk $clk_chains pclk $pclk_chains] {
        foreach flops [order [dict get $domains $root] $count] {
            stitch $block $index $flops
            lappend chains $index $root
            incr index
        }
    }

    set errors [verify $block $chains]
    if {[llength $errors]} {
        error "scan stitching: [join [lrange $errors 0 9] {; }]"
    }
}

scan_stitch::run
