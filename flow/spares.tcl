# ------------------------------------------------------------------
# spares.tcl    Spare cell clusters for metal-only fixes
# ------------------------------------------------------------------
# Sourced after global placement, before scan stitching.

# Cluster rows, left to right: cell, master, and for each input the tie it
# takes (0 or 1, eight loads each) or the net it joins. The flip-flop's
# reset is held low by a tie of its cluster, because a branch to the reset
# net of the nearest register can run for hundreds of um, and repair
# cannot buffer it past the dont_touch flop (RSZ-3006).
namespace eval spares {
    variable lower {
        flop    sg13g2_dfrbp_1 {D 1 CLK clock RESET_B 0}
        mux     sg13g2_mux2_1  {A0 1 A1 1 S 1}
        xor     sg13g2_xor2_1  {A 0 B 0}
    }
    variable upper {
        andor   sg13g2_a21o_1  {A1 1 A2 1 B1 1}
        nand    sg13g2_nand2_1 {A 0 B 0}
        nor     sg13g2_nor2_1  {A 0 B 0}
        inv     sg13g2_inv_2   {A 0}
        buf     sg13g2_buf_2   {A 1}
        tielo_0 sg13g2_tielo   {}
        tielo_1 sg13g2_tielo   {}
    }
}

proc spares::row_at {block y} {
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    error "no row at y $y"
}

# One row of a cluster, centred on x
proc spares::place_row {block cluster cells x y} {
    set dbu   [$block getDbUnitsPerMicron]
    set row   [spares::row_at $block $y]
    set site  [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set width 0
    foreach {role master_name pins} $cells {
        incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
    set left [expr {$row_x + round(($x - $width / 2.0 - $row_x) / $site) * $site}]
    set made {}
    foreach {role master_name pins} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        lappend made $inst $pins
    }
    return $made
}

# Scan registers with their places and their clock nets
proc spares::registers {block} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL"} {
            lappend registers [list {*}[$inst getLocation] $clock]
        }
    }
    if {[llength $registers] == 0} {
        error "no register with a clock for the spare flops"
    }
    return $registers
}

# Clock net of the register nearest a point
proc spares::nearest {registers x y} {
    set best {}
    foreach register $registers {
        lassign $register rx ry clock
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $clock]
        }
    }
    return [lindex $best 1]
}

# Clusters at the centres that scripts/spare_sites.py chose on the
# globally placed database, on legal sites. They are FIRM, so that
# legalization moves the logic around them and a cluster in the crowded
# rows between the capture banks is not spread. Returns the count of
# clusters.
proc spares::insert {odb} {
    global flow_dir build
    variable lower
    variable upper
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set sites $build/spare_sites.txt
    exec openroad -python -exit [file join $flow_dir .. scripts spare_sites.py] $odb $sites >@ stdout 2>@ stderr

    set registers [spares::registers $block]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]

    set file [open $sites]
    set centres [split [string trim [read $file]] \n]
    close $file
    set cluster 0
    foreach centre $centres {
        lassign $centre x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set height [[[lindex [$block getRows] 0] getSite] getHeight]
        set cells [concat [spares::place_row $block $cluster $lower $x [expr {$y - $height}]] \
                          [spares::place_row $block $cluster $upper $x $y]]
        set clock [spares::nearest $registers $x $y]
        set ties {}
        foreach index {0 1} {
            set net [odb::dbNet_create $block spare_${cluster}_low_$index]
            [[$block findInst spare_${cluster}_tielo_$index] findITerm L_LO] connect $net
            lappend ties $net
        }
        foreach {inst pins} $cells {
            foreach {pin target} $pins {
                if {$target eq "clock"} {
                    set net $clock
                } else {
                    set net [lindex $ties $target]
                }
                [$inst findITerm $pin] connect $net
            }
            [$inst findITerm VDD] connect $vdd
            [$inst findITerm VSS] connect $vss
            # Repair and timing work leave the spares alone. The flop stays
            # free until the clock tree is built, since the tree builder
            # stops on a dont_touch sink (ODB-0370).
            if {![string match *_flop [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        incr cluster
    }
    puts "Spare clusters placed: $cluster"
    return $cluster
}

# After the clock tree
proc spares::hold_flops {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "Spare flops held: $held"
}
