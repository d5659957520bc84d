# ------------------------------------------------------------------
# tie_share.tcl    Tie cells shared by nearby constant pins
# ------------------------------------------------------------------
# Sourced after global placement, before scan stitching.

namespace eval tie_share {
    variable fanout  8
    variable tile_um 25.0
}

# A tie cell with a net of its own, named tie_share_N
proc tie_share::new_tie {block master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set index 0
    while {[$block findInst tie_share_$index] ne "NULL" || [$block findNet tie_share_${index}_net] ne "NULL"} {
        incr index
    }
    set tie [odb::dbInst_create $block $master tie_share_$index]
    set net [odb::dbNet_create $block tie_share_${index}_net]
    [$tie getFirstOutput] connect $net
    $tie setPlacementStatus PLACED
    return $tie
}

# Synthesis gives every constant pin its own tie cell: 9,511 in the first
# layouts, one for each flop without a reset, 7% of the cell area and
# most of the crowding in the centre column. Pins within one tile of
# 25 um now share a tie, up to the kit's fanout limit of 8.
proc tie_share::share {master_name} {
    variable fanout
    variable tile_um
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tile  [expr {round($tile_um * $dbu)}]

    set ties {}
    set loads [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set output [$inst getFirstOutput]
        set net    [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            dict lappend loads [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $inst]
        }
    }
    set before [llength $ties]

    # Each group's first tie moves to the group's centre and drives it all
    set kept [dict create]
    dict for {key members} $loads {
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            set group [lrange $members $first [expr {$first + $fanout - 1}]]
            set tie ""
            foreach member $group {
                if {![dict exists $kept [[lindex $member 1] getName]]} {
                    set tie [lindex $member 1]
                    break
                }
            }
            # A tie whose pins lie in several tiles is kept by the first
            # of them; a later group with no tie of its own gets a new one.
            if {$tie eq ""} {
                set tie [new_tie $block $master_name]
            }
            set net   [[$tie getFirstOutput] getNet]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member iterm owner
                lassign [$iterm getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
                if {$owner ne $tie} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            set count [llength $group]
            $tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            dict set kept [$tie getName] 1
        }
    }

    # Ties left without a load go, with their nets
    foreach tie $ties {
        if {[dict exists $kept [$tie getName]]} {
            continue
        }
        set net [[$tie getFirstOutput] getNet]
        if {[llength [$net getITerms]] > 1} {
            error "[$tie getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    set after [dict size $kept]
    puts [format "Ties %-14s %6d to %6d" $master_name $before $after]
    return $after
}

if {[tie_share::share sg13g2_tiehi] == 0 || [tie_share::share sg13g2_tielo] == 0} {
    error "no tie cell found"
}
