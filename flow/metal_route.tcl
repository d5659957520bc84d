# ------------------------------------------------------------------
# metal_route.tcl    Routing of a metal ECO's changed nets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

foreach name {SCRATCH_DEF OUT REPORTS LAYERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_route.tcl: $name is not set"
    }
}
set reports $::env(REPORTS)
set top     [lindex $::env(LAYERS) end]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# Only the changed nets are regular nets here: every other net is special
# wiring, which the router treats as fixed, so no other wire can move.
set_routing_layers -signal Metal2-$top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -congestion_iterations 50 -congestion_report_file $reports/metal_congestion.rpt -verbose

# A diode is a new cell, so antennas are mended by layer jumpers alone.
# A branch to a tap pin has no driver here, so antennas are judged on the
# spliced database.
repair_antennas -jumper_only -iterations 5 -ratio_margin 20

detailed_route -output_drc $reports/metal_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    {*}[expr {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne "" ? [list -droute_end_iter $::env(ROUTE_END_ITER)] : {}}]
set markers [detailed_route_num_drvs]
puts "Router markers: $markers"
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
