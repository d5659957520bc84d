# ------------------------------------------------------------------
# global_place.tcl    Stages, keep-outs and global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_design $build/3_pdn.odb $sdc_repair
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

proc box_of {object} {
    set box [$object getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

check_macros

# ------------------------------------------------------------------
# Through-bus stages
# ------------------------------------------------------------------

# Both stages connect only to pins and to each other, so global
# placement would leave them anywhere along the bus. They are set out
# here beside the array instead, in the rows of the band, bit i in the
# row at the height of its pins, so that every bit runs straight across
# on Metal5. A gap of one flop width is left after each, because packed
# flop against flop the band's tiles reached 95% density. The flops stay
# FIRM from here on.
proc bus_pin_y {inst terminal} {
    set net [[$inst findITerm $terminal] getNet]
    foreach bterm [$net getBTerms] {
        if {[string match thru_* [$bterm getName]]} {
            return [microns [lindex [$bterm getFirstPinLocation] end]]
        }
    }
    error "[$inst getName] has no through-bus pin on $terminal"
}

proc place_stage {flops terminal edge_x direction} {
    global block dbu band_ly band_uy
    set bits [lsort -real -index 1 [lmap inst $flops {list $inst [bus_pin_y $inst $terminal]}]]
    set rows {}
    foreach row [$block getRows] {
        lassign [box_of $row] lx ly ux uy
        if {$ly >= $band_ly - 3.78 && $uy <= $band_uy + 3.78 && $lx <= $edge_x && $ux >= $edge_x} {
            lappend rows [list $row $ly]
        }
    }
    set rows [lsort -real -index 1 $rows]
    if {[llength $rows] == 0} {
        error "no rows in the through-bus band at x $edge_x"
    }
    foreach bit $bits {
        lassign $bit inst y
        set index 0
        while {$index < [llength $rows] - 1 && [lindex $rows $index+1 1] <= $y} {
            incr index
        }
        lassign [lindex $rows $index] row row_y
        set width [microns [[$inst getMaster] getWidth]]
        if {![info exists next($index)]} {
            set next($index) $edge_x
        }
        set x [expr {$direction > 0 ? $next($index) : $next($index) - $width}]
        set next($index) [expr {$direction > 0 ? $x + 2 * $width : $x - $width}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    return [tcl::mathfunc::max {*}[lmap {index x} [array get next] {expr {abs($x - $edge_x)}}]]
}

set srams     [find_srams]
set core      [$block getCoreArea]
set core_lx   [microns [$core xMin]]
set site      [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set centre_lx [lindex [box_of [dict get $srams patch0]] 2]
set centre_ux [lindex [box_of [dict get $srams patch4]] 0]

set band_ys {}
foreach bterm [$block getBTerms] {
    if {[string match thru_* [$bterm getName]]} {
        lappend band_ys [microns [lindex [$bterm getFirstPinLocation] end]]
    }
}
set band_ly [tcl::mathfunc::min {*}$band_ys]
set band_uy [tcl::mathfunc::max {*}$band_ys]

# Stage 1 takes the west pins on D, stage 2 drives the east pins from Q.
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match thru_in_* [$bterm getName]] && $pin eq "D"} {
            lappend stage1 [$iterm getInst]
        } elseif {[string match thru_out_* [$bterm getName]] && $pin eq "Q"} {
            lappend stage2 [$iterm getInst]
        }
    }
}
if {[llength $stage1] != 177 || [llength $stage2] != 177} {
    error "through-bus stages hold [llength $stage1] and [llength $stage2] flops, not 177"
}

# Start clear of the column macros' 20 um side halos
set west_x  [expr {$core_lx + ceil(($centre_lx + 20.0 - $core_lx) / $site) * $site}]
set east_x  [expr {$core_lx + floor(($centre_ux - 20.0 - $core_lx) / $site) * $site}]
set width_1 [place_stage $stage1 D $west_x 1]
set width_2 [place_stage $stage2 Q $east_x -1]
puts [format "Stage 1       %8.2f to %8.2f um" $west_x [expr {$west_x + $width_1}]]
puts [format "Stage 2       %8.2f to %8.2f um" [expr {$east_x - $width_2}] $east_x]

# ------------------------------------------------------------------
# Macro column keep-outs
# ------------------------------------------------------------------

# Each SRAM's pins face its partner across a channel, so logic that the
# placer puts in the band between the second and third SRAM of a column,
# or at the column's ends, reaches its pins only over a macro. In the
# first layout with scan chains that crowded Metal4 to TopMetal1 there,
# and the router stalled at about 400 markers. Soft blockages keep global
# placement out of those strips; buffers may still be legalized there.
proc column_keepout {lx ly ux uy} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
                      [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
    $blockage setSoft
    puts [format "Keep-out      %8.2f %8.2f to %8.2f %8.2f um" $lx $ly $ux $uy]
}

lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] \
    core_box_lx core_box_ly core_box_ux core_box_uy
foreach {top upper lower bottom} {patch0 patch1 patch2 patch3 patch4 patch5 patch6 patch7} {
    lassign [box_of [dict get $srams $top]] lx - ux top_uy
    lassign [box_of [dict get $srams $upper]] - upper_ly
    lassign [box_of [dict get $srams $lower]] - - - lower_uy
    lassign [box_of [dict get $srams $bottom]] - bottom_ly
    set lx [expr {max($core_box_lx, $lx - 20.0)}]
    set ux [expr {min($core_box_ux, $ux + 20.0)}]
    column_keepout $lx $top_uy $ux $core_box_uy
    column_keepout $lx $lower_uy $ux $upper_ly
    column_keepout $lx $core_box_ly $ux $bottom_ly
}

# The stage strips keep their own gaps. Filled with array flops by global
# placement, the east strip's tile reached 84% once repaired.
set strip_ly [expr {$band_ly - 3.78}]
set strip_uy [expr {$band_uy + 3.78}]
column_keepout $west_x $strip_ly [expr {$west_x + $width_1}] $strip_uy
column_keepout [expr {$east_x - $width_2}] $strip_ly $east_x $strip_uy

# ------------------------------------------------------------------
# Capture bank band
# ------------------------------------------------------------------

# Both capture banks face the rows between them, where their pin registers
# are set after global placement. A partial blockage holds global
# placement to 60% of the sites across the centre column between the two
# banks, and is removed once global placement is done, so that
# legalization and the kit-update ECO find free sites beside the banks.
lassign [box_of [dict get $srams bank1]] - - - bank1_uy
lassign [box_of [dict get $srams bank0]] - bank0_ly
set capture_band [odb::dbBlockage_create $block [expr {round(($centre_lx + 20.0) * $dbu)}] \
                      [expr {round($bank1_uy * $dbu)}] [expr {round(($centre_ux - 20.0) * $dbu)}] \
                      [expr {round($bank0_ly * $dbu)}]]
$capture_band setMaxDensity 60
puts [format "Capture band  %8.2f %8.2f to %8.2f %8.2f um, 60%% of sites" \
          [expr {$centre_lx + 20.0}] $bank1_uy [expr {$centre_ux - 20.0}] $bank0_ly]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The timing-driven mode works with the scan flops in place. It stops in
# rebuffering (RSZ-2008) once region guides are set, and without it a
# guided placement is far slower, so the units are left to the placer.
global_placement -density 0.65 -timing_driven -routability_driven
odb::dbBlockage_destroy $capture_band
elapsed "global placement"

# ------------------------------------------------------------------
# SRAM pin registers and tie cells
# ------------------------------------------------------------------

source [file join $flow_dir sram_registers.tcl]
source [file join $flow_dir tie_share.tcl]
elapsed "registers and ties"

# The resizer keeps state from timing-driven placement that the edits
# above leave stale: repair_design in this session crashed (signal 11)
# where a fresh session ran clean. Repair runs in the next stage.
write_db $build/4_global.odb
elapsed "written"
