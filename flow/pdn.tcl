# ------------------------------------------------------------------
# pdn.tcl    Power grid of cells and SRAMs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_design $build/2_floorplan.odb $sdc_func
connect_supplies

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------------

# Strap pitch. At placement the block draws about 0.11 W at the slow
# corner (report_power, default activity), 0.06 W of it in cells, or
# about 0.04 A per mm2 of rows at 65% density. A VDD rail serves two rows
# (7.56 um) and so carries 0.3 uA per um. With the straps of each net P
# apart, each stack from TopMetal1 to Metal1 (about 9 ohm through five
# via arrays) feeds 0.3 uA/um x P, and the rail between two stacks
# (0.31 ohm/um) drops j r P^2 / 8 more. At P = 100.8 um that is 0.3 mV
# and 0.1 mV, far below 3% of 1.08 V. The pitch is not made wider, so
# that seven straps of each net cross every processor SRAM and feed its
# Metal5 grid over spans of 50 um.
set strap_width  4.0
set strap_pitch  100.8
set strap_offset 20.16

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins: VDD! low on the pin edge,
# VDDARRAY! over the array and VSS! the full height. Metal5 straps every
# 10 um, alternating, cross VDD! at least twice even on the 1P macro,
# whose VDD! spans 38.8 um. They stay within the macro outline, so none
# crosses the through-bus band.
define_pdn_grid -name sram -macro -cells [list $sram_1p $sram_2p] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Every Metal4 shape of every SRAM supply pin must carry a Metal5 via.
proc macro_pin_vias {inst} {
    set missing 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set vias {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"
                    && [[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal4"} {
                    lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            set found 0
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$rect xMax] && $x1 > [$rect xMin]
                    && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr missing
            }
        }
    }
    return $missing
}

set unfed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set missing [macro_pin_vias $inst]
        if {$missing > 0} {
            puts "[$inst getName]: $missing supply pin shapes without a via"
            incr unfed $missing
        }
    }
}
if {$unfed > 0} {
    error "$unfed SRAM supply pin shapes are not joined to the grid"
}

# Nothing of the grid may lie on TopMetal2, and in the through-bus band
# Metal5 holds only the landing pads of the stacks, one strap wide.
set band_ys {}
foreach bterm [$block getBTerms] {
    if {[string match thru_* [$bterm getName]]} {
        lappend band_ys [lindex [$bterm getFirstPinLocation] end]
    }
}
set band_ly [tcl::mathfunc::min {*}$band_ys]
set band_uy [tcl::mathfunc::max {*}$band_ys]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                error "$net has a shape on TopMetal2"
            }
            if {$layer eq "Metal5" && [$sbox yMax] > $band_ly && [$sbox yMin] < $band_uy
                && [$sbox getDX] > round($strap_width * $dbu)} {
                error "$net has a Metal5 strap across the through-bus band"
            }
        }
    }
}

write_db $build/3_pdn.odb
