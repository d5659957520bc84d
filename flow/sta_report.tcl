# ------------------------------------------------------------------
# sta_report.tcl    Timing reports and constraint check of a stage
# ------------------------------------------------------------------

source [file dirname [info script]]/config.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts stderr "sta_report: $message"
    exit 1
}

# ODB or NETLIST, SDC and REPORT_DIR are needed. CORNERS, SPEF or
# SPEF_<corner>, and CLOCK_TREE_BUILT (1 once the tree is built) are optional.
set corners    [env_or CORNERS "slow fast"]
set sdc        [env_or SDC ""]
set report_dir [env_or REPORT_DIR ""]
if {$sdc eq "" || ![file exists $sdc]} { fail "no SDC file '$sdc'" }
if {$report_dir eq ""} { fail "REPORT_DIR is not set" }
file mkdir $report_dir

# ------------------------------------------------------------------
# Design at every corner
# ------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
}

if {[env_or ODB ""] ne ""} {
    read_db $::env(ODB)
} elseif {[env_or NETLIST ""] ne ""} {
    # OpenROAD links a netlist against LEF masters, sta needs none
    if {[info commands read_lef] ne ""} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs { read_lef $lef }
    }
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    fail "set ODB or NETLIST"
}

foreach corner $corners {
    set spef [env_or SPEF_$corner [env_or SPEF ""]]
    if {$spef ne ""} { read_spef -corner $corner $spef }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set clock_tree [env_or CLOCK_TREE_BUILT 0]
if {$clock_tree} {
    set ::clock_tree_built 1
}

# OpenSTA only warns when a name matches nothing, so these ids count as
# errors. OpenROAD prints them as [WARNING STA-0366], sta as Warning 366.
set no_match_ids {349 351 353 354 356 361 363 366 471 472 473}

sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

set errors {}
if {$sdc_failed} {
    lappend errors "read_sdc $sdc: $sdc_error"
}
foreach line [split $sdc_messages "\n"] {
    if {![regexp -nocase {^\[?(warning|error):? (?:STA-)?0*(\d+)} $line -> level id]} continue
    if {[string equal -nocase $level error] || $id in $no_match_ids} {
        lappend errors $line
    }
}

set log [open $report_dir/sdc_read.txt w]
puts -nonewline $log $sdc_messages
foreach line $errors { puts $log "error: $line" }
close $log

if {[llength $errors]} {
    fail "the SDC is not clean:\n  [join $errors "\n  "]"
}

if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set setup_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
set hold_corner  [expr {"fast" in $corners ? "fast" : [lindex $corners end]}]
set path_fields  {slew cap input_pins}

report_checks -path_delay max -corner $setup_corner -group_path_count 20 \
    -format full_clock_expanded -fields $path_fields -digits 3 \
    > $report_dir/setup_$setup_corner.txt
report_checks -path_delay min -corner $hold_corner -group_path_count 20 \
    -format full_clock_expanded -fields $path_fields -digits 3 \
    > $report_dir/hold_$hold_corner.txt

check_setup -verbose > $report_dir/check_setup.txt

set wns  [worst_slack -max -corner $setup_corner]
set tns  [total_negative_slack -max -corner $setup_corner]
set hold [worst_slack -min -corner $hold_corner]
set summary [format "WNS %.3f TNS %.3f HOLD %.3f" $wns $tns $hold]

set file [open $report_dir/summary.txt w]
puts $file $summary
close $file
puts $summary

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

set file [open $report_dir/check_setup.txt]
set check_text [read $file]
close $file
puts -nonewline $check_text

if {[regexp -line {unconstrained endpoint} $check_text]} {
    fail "check_setup reports unconstrained endpoints, see $report_dir/check_setup.txt"
}
