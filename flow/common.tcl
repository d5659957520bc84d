# ------------------------------------------------------------------
# common.tcl    Views, corners and settings shared by all stages
# ------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set build    $::env(BUILD)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# The functional constraints hold scan_en and test_mode at 0. Repair from
# placement on reads the copy that leaves them free, so that the scan
# and reset-bypass paths are repaired as well.
set netlist    $build/1_synth.v
set sdc_func   constraints/${design}_func.sdc
set sdc_repair constraints/${design}_repair.sdc
file mkdir $build/reports

# ------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------

# Timing is signed off at slow and fast. The typical views are not
# loaded, so that no repair works against a third corner.
set flow_corners {slow fast}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Platform exclusions; the clock gates stay where the RTL puts them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------
# Design loading
# ------------------------------------------------------------------

# Every drive-1 buffer and inverter keeps one free site on its right,
# where the kit update's ECO replaces it by the drive-2 cell, one site
# wider, because a replacement in a full row is legalized far from its
# place. The padding holds from global placement through the clock tree
# and routing stages, whose legalizations place the tree, port and repair
# cells. The routed repair and the frozen ECO stage run without it,
# because with it the cells they add in full rows are legalized far away.
set padded_masters {sg13g2_buf_1 sg13g2_inv_1}
set eco_padding    0

proc keep_eco_sites {} {
    set_placement_padding -masters $::padded_masters -right 1
    set ::eco_padding 1
}

# Legality is checked with the padding at zero, because the padding only
# keeps room for the ECO, and cells placed without it, such as antenna
# diodes, may take a padded site (DPL-0011).
proc check_legal_placement {} {
    set_placement_padding -masters $::padded_masters -right 0
    set failed [catch {check_placement -verbose} message]
    if {$::eco_padding} {
        set_placement_padding -masters $::padded_masters -right 1
    }
    if {$failed} {
        error $message
    }
}

# Netlist and views, or a stage database
proc load_design {odb sdc_file} {
    global tech_lef cell_lef macro_lefs netlist design

    if {$odb eq ""} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        if {![file exists $netlist]} {
            error "netlist $netlist not found"
        }
        read_verilog $netlist
        link_design $design
    } else {
        read_db $odb
    }

    if {![file exists $sdc_file]} {
        error "constraints $sdc_file not found"
    }
    read_sdc $sdc_file
}

# ------------------------------------------------------------------
# Parasitics and layers
# ------------------------------------------------------------------

# TopMetal2 belongs to the chip, so the block stops at TopMetal1. Each
# line of the RC script is applied at every flow corner with that
# corner's capacitance scale (cap_scale in config.tcl).
proc set_layers_and_rc {} {
    global rc_script cap_scale flow_corners
    set file [open $rc_script]
    set lines [split [read $file] \n]
    close $file
    set applied 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] ni {set_layer_rc set_wire_rc} || "-corner" in $words} {
            error "set_layers_and_rc: $rc_script has a line that is not a plain RC setting: $line"
        }
        set index [lsearch -exact $words -capacitance]
        foreach corner $flow_corners {
            set command $words
            if {$index >= 0} {
                set value [lindex $words [expr {$index + 1}]]
                lset command [expr {$index + 1}] [expr {$value * [dict get $cap_scale $corner]}]
            }
            {*}$command -corner $corner
        }
        incr applied
    }
    if {$applied == 0} {
        error "set_layers_and_rc: no RC setting in $rc_script"
    }
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
    global_connect
}

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

# SRAMs by role, patch0 to patch7, bank0 and bank1
proc find_srams {} {
    global sram_1p sram_2p
    set srams [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name   [string map {\\ ""} [$inst getName]]
        if {$master eq $sram_2p && [regexp {u_patch\[(\d+)\]} $name -> index]} {
            dict set srams patch$index $inst
        } elseif {$master eq $sram_1p && [regexp {u_capture\..*u_bank([01])} $name -> index]} {
            dict set srams bank$index $inst
        }
    }
    foreach role {patch0 patch1 patch2 patch3 patch4 patch5 patch6 patch7 bank0 bank1} {
        if {![dict exists $srams $role]} {
            error "no SRAM found for $role"
        }
    }
    return $srams
}

# Macro legality
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set row    [lindex [$block getRows] 0]
    set site_x [[$row getSite] getWidth]
    set site_y [[$row getSite] getHeight]
    set grid   [[[ord::get_db] getTech] getManufacturingGrid]
    set errors {}
    if {[llength $macros] != 10} {
        lappend errors "[llength $macros] macros, not 10"
    }
    foreach macro $macros {
        lassign $macro inst lx ly ux uy
        set name [$inst getName]
        if {[$inst getOrient] ni {R0 MX}} {
            lappend errors "$name is at [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is [$inst getPlacementStatus]"
        }
        if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {$lx % $grid || $ly % $grid
            || ($lx - [$core xMin]) % $site_x || ($ly - [$core yMin]) % $site_y} {
            lappend errors "$name is off the placement grid"
        }
        foreach other $macros {
            lassign $other other_inst other_lx other_ly other_ux other_uy
            if {$other_inst ne $inst && $lx < $other_ux && $ux > $other_lx
                && $ly < $other_uy && $uy > $other_ly} {
                lappend errors "$name overlaps [$other_inst getName]"
            }
        }
    }
    if {[llength $errors]} {
        error "macro check: [join $errors {; }]"
    }
}

# ------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------

# The sign-off report script checks the constraints in a session of its
# own and exits non-zero on an unconstrained endpoint or on a constraint
# that matches nothing. Without it a stage stops rather than go on.
proc check_constraints {odb sdc_file report_dir {spef ""}} {
    global flow_dir threads flow_corners
    set script $flow_dir/sta_report.tcl
    if {![file exists $script]} {
        error "flow/sta_report.tcl is missing, so the constraints are unchecked"
    }
    set ::env(ODB)        $odb
    set ::env(SDC)        $sdc_file
    set ::env(REPORT_DIR) $report_dir
    if {$spef ne ""} {
        foreach corner $flow_corners {
            set ::env(SPEF_$corner) ${spef}_$corner.spef
        }
    }
    set failed [catch {
        exec openroad -exit -no_init -threads $threads $script >@ stdout 2>@ stderr
    } message]
    unset -nocomplain ::env(ODB) ::env(SDC) ::env(REPORT_DIR)
    foreach corner $flow_corners {
        unset -nocomplain ::env(SPEF_$corner)
    }
    if {$failed} {
        error "constraint check failed on $odb: $message"
    }
}

# ------------------------------------------------------------------
# Stage figures
# ------------------------------------------------------------------

# Figures travel in the database as block properties, so that a later
# check reads them from the database it judges.
proc get_figure {name} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
    if {$property eq "NULL"} {
        error "the database has no figure $name"
    }
    return [$property getValue]
}

proc set_figure {name value} {
    set block [ord::get_db_block]
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        odb::dbDoubleProperty_create $block $name $value
    } else {
        $property setValue $value
    }
}
