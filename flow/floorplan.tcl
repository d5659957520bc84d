# ------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins and scan flops
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_design "" $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------------

proc liberty_area {master} {
    global liberty_areas
    set name [$master getName]
    if {![info exists liberty_areas($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            error "$name has no Liberty view"
        }
        set liberty_areas($name) [get_property $cell area]
    }
    return $liberty_areas($name)
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [liberty_area $master]}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [liberty_area $master]}]
    }
}
if {[llength $macros] != 10} {
    error "expected 10 SRAMs, found [llength $macros]"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set utilization  0.52
set aspect       1.5
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        break
    }
}
set site_width   [expr {[$site getWidth] / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]

# No ring: the supply pins are the TopMetal1 straps
set margin_x     [expr {10 * $site_width}]
set margin_y     [expr {1 * $row_height}]

# Height in whole rows from the 3:2 ratio, width in whole sites from the
# area, so that the utilization comes out on target. The outline that this
# gave for the netlist of the RTL freeze is frozen, so a later RTL change
# keeps it.
set core_target  [expr {($cell_area + $macro_area) / $utilization}]
set rows         [expr {round(sqrt($core_target / $aspect) / $row_height)}]
set sites        [expr {round($core_target / ($rows * $row_height) / $site_width)}]
puts "Outline for this netlist: $sites sites by $rows rows"
set rows         376
set sites        4452
set core_height  [expr {$rows * $row_height}]
set core_width   [expr {$sites * $site_width}]
set core_area    [expr {$core_width * $core_height}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
                     [expr {$margin_y + $core_height}]]

puts [format "Cell area     %10.0f um2 (Liberty, before scan)" $cell_area]
puts [format "Macro area    %10.0f um2" $macro_area]
puts [format "Core          %10.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "Die           %10.2f x %.2f um" $die_width $die_height]
puts [format "Utilization   %10.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set_figure floorplan_cell_area   $cell_area
set_figure floorplan_macro_area  $macro_area
set_figure floorplan_core_area   $core_area
set_figure floorplan_utilization [expr {($cell_area + $macro_area) / $core_area}]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5
# get the site pitch across and the Metal1 pitch upwards. TopMetal2 gets
# no tracks at all, so nothing can be routed there.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_layers_and_rc

# ------------------------------------------------------------------
# Macro plan
# ------------------------------------------------------------------

set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]
set middle_y [expr {($core_ly + $core_uy) / 2}]

proc snap_x {x} {
    global core_lx site_width
    return [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
}
proc snap_y {y} {
    global core_ly row_height
    return [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
}
proc snap_y_up {y} {
    global core_ly row_height
    return [expr {$core_ly + ceil(($y - $core_ly) / $row_height - 1e-6) * $row_height}]
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um [snap_x $x]] [um [snap_y $y]]
    $inst setPlacementStatus FIRM
}

# Processor SRAMs by index, capture banks by name
set srams [find_srams]
foreach index {0 1 2 3 4 5 6 7} {
    set patch_sram($index) [dict get $srams patch$index]
}
foreach index {0 1} {
    set bank_sram($index) [dict get $srams bank$index]
}

set sram_width   [expr {[[$patch_sram(0) getMaster] getWidth] / double($dbu)}]
set sram_height  [expr {[[$patch_sram(0) getMaster] getHeight] / double($dbu)}]
set bank_width   [expr {[[$bank_sram(0) getMaster] getWidth] / double($dbu)}]
set bank_height  [expr {[[$bank_sram(0) getMaster] getHeight] / double($dbu)}]

# Through-bus band. Metal5 has a 0.42 um pitch and 0.20 um wires, but
# the stacks from TopMetal1 to the rails take Metal5 tracks in every
# row, so a bit gets every second track: 177 bits in 148.7 um. The gap
# between the SRAMs adds 6 um on either side.
proc bits {field width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$field\[$bit\]"
    }
    return $names
}
set bus_ports    [concat [bits data 128] [bits strb 16] [bits addr 32] valid]
set bus_layer    [$tech findLayer Metal5]
set bus_track    [expr {[$bus_layer getPitch] / double($dbu)}]
set bus_pitch    [expr {2 * $bus_track}]
set band_height  [expr {[llength $bus_ports] * $bus_pitch}]
set band_gap     [expr {$band_height + 2 * 6.0}]

# Named margins: halos, rows at the ends of each macro column (the
# register file lies above P4), capture logic above bank 0, and the
# channel between the banks
set halo_y       40.0
set halo_x       20.0
set column_end   80.0
set capture_rows 80.0
set bank_channel 120.0

set channel [expr {($core_height - $band_gap) / 2 - 2 * $sram_height - $column_end}]
if {$channel < 2 * $halo_y + 40} {
    error [format "processor channel of %.1f um is too small" $channel]
}
puts [format "Band          %10.2f um for %d bits, gap %.2f um" \
          $band_height [llength $bus_ports] $band_gap]
puts [format "Channel       %10.2f um between facing SRAMs" $channel]

# Macro columns: P0 R0 over P1 MX above the band, P2 R0 over P3 MX below
set west_x   $core_lx
set east_x   [snap_x [expr {$core_ux - $sram_width}]]
set p1_y     [snap_y_up [expr {$middle_y + $band_gap / 2}]]
set p0_y     [expr {$p1_y + $sram_height + $channel}]
set p2_y     [expr {$middle_y - $band_gap / 2 - $sram_height}]
set p3_y     [expr {$p2_y - $channel - $sram_height}]
foreach {index x y orient} [list \
        0 $west_x $p0_y R0  1 $west_x $p1_y MX  2 $west_x $p2_y R0  3 $west_x $p3_y MX \
        4 $east_x $p0_y R0  5 $east_x $p1_y MX  6 $east_x $p2_y R0  7 $east_x $p3_y MX] {
    place_sram $patch_sram($index) $x $y $orient
}

# Capture banks face each other across one channel, so that the capture
# write registers and the array's read registers serve both banks with
# short wires: bank 0 at R0 with its pins down, bank 1 at MX pins up.
set centre_lx   [expr {$west_x + $sram_width}]
set centre_ux   $east_x
set bank_x      [expr {($centre_lx + $centre_ux - $bank_width) / 2}]
set bank0_y     [expr {$core_uy - $capture_rows - $bank_height}]
set bank1_y     [expr {$bank0_y - $bank_channel - $bank_height}]
if {$centre_ux - $centre_lx < $bank_width + 2 * $halo_x} {
    error "centre column too narrow for the capture banks"
}
place_sram $bank_sram(0) $bank_x $bank0_y R0
place_sram $bank_sram(1) $bank_x $bank1_y MX
check_macros

# ------------------------------------------------------------------
# Halos and rows
# ------------------------------------------------------------------

# A halo of 40 um routed where 20 failed. The database keeps a halo as
# a box in the master's frame, which cannot be deeper below than above,
# so the pin edge and the opposite edge both get 40 um.
foreach inst $macros {
    odb::dbBox_create $inst [um $halo_x] [um $halo_y] [um $halo_x] [um $halo_y]
}
cut_rows -row_min_width 10

foreach inst $macros {
    set box [$inst getBBox]
    puts [format "  %-40s %-3s %8.2f %8.2f" [string map {\\ ""} [$inst getName]] \
              [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
              [expr {[$box yMin] / double($dbu)}]]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each pin placed off its requested point is reported; the band pins all
# move half their length inwards.
suppress_message PPL 70

set pin_layer_vertical [$tech findLayer Metal4]
set pin_pitch          1.92

proc layer_width {layer} {
    return [expr {[$layer getWidth] / double($::dbu)}]
}

# Places ports in a row along the north or south edge, centred on x.
proc place_edge_row {ports edge centre} {
    global pin_layer_vertical pin_pitch die_height core_lx site_width
    set width  [layer_width $pin_layer_vertical]
    set start  [expr {$centre - ([llength $ports] - 1) * $pin_pitch / 2}]
    set start  [expr {$core_lx + round(($start - $core_lx) / $site_width) * $site_width}]
    set y      [expr {$edge eq "north" ? $die_height : 0}]
    foreach port $ports {
        place_pin -pin_name $port -layer [$pin_layer_vertical getName] \
            -location [list $start $y] -pin_size [list $width 1.0] -force_to_die_boundary
        set start [expr {$start + $pin_pitch}]
    }
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set north_core [concat clk rst_n [port_names pix_data*] pix_valid pix_frame_start pix_line_start]
set north_apb  [concat pclk presetn [port_names paddr*] psel penable pwrite \
                    [port_names pwdata*] [port_names prdata*] pready pslverr]
set south      [concat [port_names res_data*] res_valid res_ready test_mode scan_en \
                    [port_names scan_in*] [port_names scan_out*]]

place_edge_row $north_core north [expr {$centre_lx + ($centre_ux - $centre_lx) / 4}]
place_edge_row $north_apb  north [expr {$east_x + $sram_width / 2}]
place_edge_row $south      south [expr {($centre_lx + $centre_ux) / 2}]

# Bit i of every field enters and leaves at one height.
set bus_width [layer_width $bus_layer]
set bus_y     [expr {$middle_y - ([llength $bus_ports] - 1) * $bus_pitch / 2}]
set bus_y     [expr {round($bus_y / $bus_track) * $bus_track}]
foreach field $bus_ports {
    place_pin -pin_name thru_in_$field -layer Metal5 -location [list 0 $bus_y] \
        -pin_size [list 1.0 $bus_width] -force_to_die_boundary
    place_pin -pin_name thru_out_$field -layer Metal5 -location [list $die_width $bus_y] \
        -pin_size [list 1.0 $bus_width] -force_to_die_boundary
    set bus_y [expr {$bus_y + $bus_pitch}]
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# On IHP, scan_replace crashes once the power grid is built, so the
# swap happens here. Chains are stitched after global placement.
proc count_masters {pattern} {
    set count 0
    foreach inst [$::block getInsts] {
        incr count [string match $pattern [[$inst getMaster] getName]]
    }
    return $count
}

set flops [count_masters sg13g2_df*]
scan_replace
set scan_flops [count_masters sg13g2_sdf*]
puts "Scan flops    $scan_flops, from $flops flip-flops"
if {[count_masters sg13g2_df*] > 0} {
    error "[count_masters sg13g2_df*] flip-flops have no scan twin"
}

# Until the chains are stitched, every scan flop takes scan_en on SCE and
# its own Q on SCD, a chain of one. Left open, the pins count as
# unconstrained endpoints. Stitching moves SCD to the previous flop.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            error "[$inst getName] drives nothing"
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $output
    }
}

set scan_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set scan_area [expr {$scan_area + [liberty_area [$inst getMaster]]}]
    }
}
puts [format "Utilization   %10.2f %% with scan flops" \
          [expr {100 * ($scan_area + $macro_area) / $core_area}]]
set_figure floorplan_scan_cell_area $scan_area

# ------------------------------------------------------------------
# Supplies and output
# ------------------------------------------------------------------

connect_supplies
write_db $build/2_floorplan.odb
check_constraints $build/2_floorplan.odb $sdc_func $build/reports/2_floorplan
