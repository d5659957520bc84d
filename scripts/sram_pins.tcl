# ------------------------------------------------------------------
# sram_pins.tcl    SRAM pin load and slew against Liberty limits
# ------------------------------------------------------------------
# Usage: ODB=... SPEF=... LIBS="..." SDC=... [LIMIT_PCT=80] [COUNT=5] [CAP_SCALE=1.12] [SCRATCH=dir]
#        [EVERY_PIN=1: every pin within its limit as well]
#   openroad -exit -no_init -threads 4 scripts/sram_pins.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

foreach name {ODB SPEF LIBS SDC} {
    if {[env_or $name ""] eq ""} { fail "$name is not set" }
}
set odb_file  $::env(ODB)
set spef_file $::env(SPEF)
set sdc_file  $::env(SDC)
set libs      $::env(LIBS)
foreach file [list $odb_file $spef_file $sdc_file {*}$libs] {
    if {![file readable $file]} { fail "$file not found" }
}

set limit_pct [env_or LIMIT_PCT 80]
set count     [env_or COUNT 5]
if {![string is double -strict $limit_pct] || $limit_pct <= 0} { fail "LIMIT_PCT '$limit_pct' is not a percentage" }
if {![string is integer -strict $count] || $count < 1} { fail "COUNT '$count' is not a positive integer" }

# Sign-off reads the nominal extraction with its capacitance scaled by
# corner, so the default scale follows the corner named by the Liberty files.
set corners {}
foreach lib $libs {
    if {[regexp {_(slow|typ|fast)_} [file tail $lib] -> corner]} {
        dict set corners $corner 1
    } else {
        dict set corners unknown 1
    }
}
set corner [expr {[dict size $corners] == 1 ? [lindex [dict keys $corners] 0] : "mixed"}]
set default_scale [dict get {slow 1.12 typ 1.0 fast 0.88 unknown "" mixed ""} $corner]
set cap_scale [env_or CAP_SCALE $default_scale]
if {$cap_scale eq ""} { fail "corner of the Liberty files is $corner, so CAP_SCALE must be given" }
if {![string is double -strict $cap_scale] || $cap_scale <= 0} { fail "CAP_SCALE '$cap_scale' is not a positive number" }

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach lib $libs {
    if {[catch {read_liberty $lib} error]} { fail "read_liberty $lib: $error" }
}
if {[catch {read_db $odb_file} error]} { fail "read_db $odb_file: $error" }

# The copy differs from the extraction only in its *C_UNIT header line.
set source [open $spef_file r]
if {[env_or SCRATCH ""] ne ""} {
    set copy [file tempfile scaled_spef [file join $::env(SCRATCH) sram_pins.spef]]
} else {
    set copy [file tempfile scaled_spef]
}
set unit_line ""
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
        if {![string is double -strict $value]} { break }
        set unit_line "$line read as *C_UNIT [format %g [expr {$value * $cap_scale}]] $unit"
        puts $copy "*C_UNIT [expr {$value * $cap_scale}] $unit"
        break
    }
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} { break }
    puts $copy $line
}
if {$unit_line eq ""} {
    close $source
    close $copy
    file delete $scaled_spef
    fail "no *C_UNIT line in the header of $spef_file"
}
fcopy $source $copy
close $source
close $copy

set spef_failed [catch {read_spef $scaled_spef} spef_error]
file delete $scaled_spef
if {$spef_failed} { fail "read_spef: $spef_error" }

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} sdc_error]} { fail "read_sdc $sdc_file: $sdc_error" }
set_propagated_clock [all_clocks]
set_cmd_units -capacitance fF -time ns

puts "SRAM pin limits"
puts [format "%-12s %s" Database $odb_file]
puts [format "%-12s %s, capacitance x%s (%s)" Parasitics $spef_file $cap_scale $unit_line]
foreach lib $libs { puts [format "%-12s %s" Liberty $lib] }
puts [format "%-12s %s" Constraints $sdc_file]
puts [format "%-12s %s%% of each pin's limit, corner %s" Limit $limit_pct $corner]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Value and limit of every pin that has a limit, as report_check_types
# gives them
proc check_table {flag} {
    sta::redirect_string_begin
    report_check_types $flag -max_count 100000000 -digits 6
    set text [sta::redirect_string_end]
    set table {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\((MET|VIOLATED)\)$} \
                 $line -> pin limit value slack]} {
            if {[dict exists $table $pin]} { fail "report_check_types $flag lists $pin twice" }
            dict set table $pin [list $value $limit]
        } elseif {![regexp {^\s*$|^max (capacitance|slew)$|^Pin\s+Limit\s+(Cap|Slew)\s+Slack$|^-+$} $line]} {
            fail "report_check_types $flag: unparsed line '$line'"
        }
    }
    return $table
}

set loads [check_table -max_capacitance]
set slews [check_table -max_slew]

# Drivers without parasitics would be read as bare pin loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match Found* $line]} { dict set unannotated $line 1 }
}

set srams [get_cells -quiet -filter {ref_name =~ RM_IHPSG13_*} *]
if {[llength $srams] == 0} { fail "no SRAM instance (RM_IHPSG13_*) in $odb_file" }

proc has_limit {table pin} {
    return [expr {[dict exists $table $pin] && [lindex [dict get $table $pin] 1] > 0}]
}

proc row {pin value limit} {
    return [list $pin $value $limit [expr {100.0 * $value / $limit}]]
}

set missing {}
set bare    {}
set outputs {}
set inputs  {}
set pin_count 0
foreach sram $srams {
    set name [get_full_name $sram]
    set sram_outputs {}
    set sram_inputs  {}
    foreach pin [get_pins -of_objects $sram] {
        set pin_name  [get_full_name $pin]
        set direction [get_property $pin direction]
        incr pin_count
        if {$direction eq "output"} {
            if {![has_limit $loads $pin_name]} { lappend missing "$pin_name max_capacitance"; continue }
            lappend sram_outputs [row $pin_name {*}[dict get $loads $pin_name]]
            set drivers [list $pin]
        } elseif {$direction eq "input"} {
            if {![has_limit $slews $pin_name]} { lappend missing "$pin_name max_transition"; continue }
            lappend sram_inputs [row $pin_name {*}[dict get $slews $pin_name]]
            set net [get_nets -quiet -of_objects $pin]
            set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
        } else {
            continue
        }
        foreach driver $drivers {
            if {[dict exists $unannotated [get_full_name $driver]]} { lappend bare $pin_name }
        }
    }
    set sram_outputs [lsort -real -decreasing -index 3 $sram_outputs]
    set sram_inputs  [lsort -real -decreasing -index 3 $sram_inputs]
    lappend outputs {*}$sram_outputs
    lappend inputs  {*}$sram_inputs

    puts ""
    puts "$name ([get_property $sram ref_name])"
    puts [format "  %-44s %9s %9s %7s" "Output pin" "Load fF" "Limit fF" "Share"]
    foreach entry [lrange $sram_outputs 0 [expr {$count - 1}]] {
        lassign $entry pin value limit share
        puts [format "  %-44s %9.2f %9.2f %6.1f%%" $pin $value $limit $share]
    }
    puts [format "  %-44s %9s %9s %7s" "Input pin" "Slew ns" "Limit ns" "Share"]
    foreach entry [lrange $sram_inputs 0 [expr {$count - 1}]] {
        lassign $entry pin value limit share
        puts [format "  %-44s %9.3f %9.3f %6.1f%%" $pin $value $limit $share]
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set outputs [lsort -real -decreasing -index 3 $outputs]
set inputs  [lsort -real -decreasing -index 3 $inputs]
set over {}
foreach entry [concat $outputs $inputs] {
    if {[lindex $entry 3] > $limit_pct} { lappend over $entry }
}

puts ""
if {[llength $outputs]} {
    lassign [lindex $outputs 0] pin value limit share
    puts [format "%-18s %-40s %7.2f fF of %.2f (%.1f%%)" "Worst output load" $pin $value $limit $share]
}
if {[llength $inputs]} {
    lassign [lindex $inputs 0] pin value limit share
    puts [format "%-18s %-40s %7.3f ns of %.3f (%.1f%%)" "Worst input slew" $pin $value $limit $share]
}
puts [format "%-18s %d outputs, %d inputs on %d SRAMs" "Pins checked" [llength $outputs] [llength $inputs] [llength $srams]]

set failed 0
if {$pin_count == 0 || [llength $outputs] + [llength $inputs] == 0} {
    puts "FAIL  no SRAM pin found"
    set failed 1
}
if {[llength $missing]} {
    puts "FAIL  [llength $missing] SRAM pins without a limit: [join [lrange $missing 0 9] {, }]"
    set failed 1
}
if {[llength $bare]} {
    puts "FAIL  [llength $bare] SRAM pins on nets without parasitics: [join [lrange $bare 0 9] {, }]"
    set failed 1
}
if {[llength $over]} {
    puts "FAIL  [llength $over] SRAM pins above $limit_pct% of their limit:"
    foreach entry $over {
        lassign $entry pin value limit share
        puts [format "      %-44s %9.3f %9.3f %6.1f%%" $pin $value $limit $share]
    }
    set failed 1
} else {
    puts "PASS  every SRAM pin with a limit is within $limit_pct% of it"
}
# Every pin, where EVERY_PIN is 1: the metal ECO's gate ahead of its GDS,
# since its fix drives new wires from spare gates
if {[env_or EVERY_PIN 0]} {
    set above {}
    foreach {kind table unit} [list load $loads fF slew $slews ns] {
        dict for {pin entry} $table {
            lassign $entry value limit
            if {$limit > 0 && $value > $limit} { lappend above [list $pin $kind $value $limit $unit] }
        }
    }
    if {[dict size $loads] == 0 || [dict size $slews] == 0} {
        puts "FAIL  report_check_types listed no pin with a limit"
        set failed 1
    } elseif {[llength $above]} {
        puts "FAIL  [llength $above] pins above their Liberty limit:"
        foreach entry $above {
            lassign $entry pin kind value limit unit
            puts [format "      %-44s %-5s %9.3f %9.3f %s" $pin $kind $value $limit $unit]
        }
        set failed 1
    } else {
        puts "PASS  every pin of [dict size $loads] with a load limit and [dict size $slews] with a slew limit is within it"
    }
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
