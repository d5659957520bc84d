# ------------------------------------------------------------------
# sram_registers.tcl    SRAM pin registers set beside their pins
# ------------------------------------------------------------------
# Sourced after global placement, before scan stitching.

namespace eval sram_registers {
    variable halo_um 40.0
}

proc sram_registers::is_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Target point for a register: the mean of its SRAM pins, pushed out of
# each pin's macro halo on the pin side
proc sram_registers::target {pins} {
    variable halo_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        set box [[$iterm getInst] getBBox]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - round(($halo_um + 2.0) * $dbu)}]
        } else {
            set y [expr {[$box yMax] + round(($halo_um + 2.0) * $dbu)}]
        }
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc sram_registers::macro_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Register behind an input pin's net, with the buffers that timing-driven
# placement put between them, register last. A gate that drives nothing
# but SRAM pins ends the chain in the register's place.
proc sram_registers::driving_register {net} {
    set chain {}
    while {[llength $chain] < 8} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        lappend chain $driver
        if {[is_flop $driver]} {
            return $chain
        }

        # A gate that serves only SRAM pins moves too (the capture
        # banks' address multiplexers)
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            if {[llength [macro_pins $net]] == [llength [$net getITerms]] - 1} {
                return $chain
            }
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# The RTL registers every SRAM output at the pin and drives every SRAM
# input from a register. Global placement pulls those registers towards
# the logic they serve, up to 700 um from the macro, so the pin nets
# became long enough to break the SRAM's load and slew limits. Here each
# register moves to its pins; repair then buffers the logic side, which
# has the whole cycle. Buffers between a register and its pins move with
# it.
proc sram_registers::place {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set moved  0
    set far    0.0
    set seen   [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set registers {}
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                        lappend registers [$load getInst]
                    }
                }
            } else {
                set registers [driving_register $net]
            }
            foreach register $registers {
                if {[dict exists $seen [$register getName]]} {
                    continue
                }
                dict set seen [$register getName] 1
                lassign [target [macro_pins $net]] x y
                lassign [$register getLocation] old_x old_y
                set far [expr {max($far, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu))}]
                $register setLocation $x $y
                incr moved
            }
        }
    }
    if {$moved == 0} {
        error "no SRAM pin register found"
    }
    puts [format "SRAM pin registers %d moved, farthest by %.0f um" $moved $far]
}

sram_registers::place
