# ------------------------------------------------------------------
# metal_eco.tcl    Metal-only ECO of revision 1.2
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(START)] || $::env(START) eq ""} {
    error "metal_eco.tcl needs START"
}
set start_odb $::env(START)
set reports   $build/reports
set scripts   [file join $flow_dir .. scripts]
set layers    {Metal1 Metal2 Metal3}
set start     [clock seconds]
file mkdir $reports

proc elapsed {step} {
    puts [format "%-24s %6d s" $step [expr {[clock seconds] - $::start}]]
}

proc run {args} {
    set failed [catch {exec {*}$args >@ stdout 2>@ stderr} message]
    if {$failed} {
        error "[lindex $args end-1]: $message"
    }
}

# ------------------------------------------------------------------
# Spares, connections and routing of the changed nets
# ------------------------------------------------------------------

# Spares within 700 um of each input: all four counts fit at 700 and
# only two at 500, and the detectors have a whole cycle.
#
# Every unchanged net is held as it is. A changed net whose wire reaches
# above Metal3 keeps it and gets a branch to a tap pin on it; the others
# are routed whole (scripts/metal_wires.py). After each round the markers
# are sorted: a branch on its own net's wire is one net after the splice;
# a held wire that blocks the fix is routed again with it if it reaches no
# higher than Metal4; otherwise the spare whose pin the marker covers is
# left out of a new plan, or the branch takes another tap, or no action is
# found and the stage stops, since routing a wire on Via4 or above again
# would change a kept layer. A kept wire that blocks the fix is routed
# whole if it reaches no higher than Metal4, and is held otherwise. At
# most eight rounds.
set touched_file $reports/metal_touched.txt
set kept_file    $reports/metal_kept.json
set exclude_file $reports/metal_exclude.txt
set avoid_file   $reports/metal_avoid.txt
set whole_file   $reports/metal_whole.txt
set triage_file  $reports/metal_triage.txt
set reroute_file $reports/metal_reroute.txt
foreach path [list $exclude_file $avoid_file $whole_file $reroute_file] {
    close [open $path w]
}
set ::env(SCRATCH_DEF)     $build/metal_scratch.def
set ::env(OUT)             $build/metal_routed.odb
set ::env(REPORTS)         $reports
set ::env(LAYERS)          $layers
set ::env(ROUTE_END_ITER)  10
set plan 1
for {set round 1} {1} {incr round} {
    if {$plan} {
        run openroad -python -exit $scripts/metal_fix.py $start_odb $build/metal_edit.odb \
            --layers {*}$layers --reach 700 --reports $reports --exclude $exclude_file --def $build/metal_edit.def
        # Held nets that earlier rounds routed again stay on the new plan's list
        set file [open $reroute_file]
        set again [read $file]
        close $file
        set file [open $touched_file a]
        puts -nonewline $file $again
        close $file
        set plan 0
    }
    run openroad -python -exit $scripts/metal_wires.py scratch $build/metal_edit.odb $build/metal_edit.def \
        $touched_file $build/metal_scratch.def --start $start_odb --layers {*}$layers --kept $kept_file \
        --avoid $avoid_file --whole $whole_file
    run openroad -exit -no_init -no_splash -threads $threads [file join $flow_dir metal_route.tcl]
    run openroad -python -exit $scripts/metal_wires.py triage $build/metal_edit.odb $reports/metal_route_drc.rpt \
        $touched_file $kept_file $triage_file --layers {*}$layers
    elapsed "routing round $round"

    set file [open $triage_file]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne "markers 0"} {
        if {$round == 8 || [llength $lines] == 1} {
            error "router markers left after $round rounds: [lindex $lines 0]"
        }
        foreach line [lrange $lines 1 end] {
            set name [string range $line [expr {[string first " " $line] + 1}] end]
            switch [lindex [split $line] 0] {
                route   {
                    set file [open $reroute_file a]
                    puts $file $name
                    close $file
                    set path $touched_file
                }
                exclude {set path $exclude_file; set plan 1}
                avoid   {set path $avoid_file}
                whole   {set path $whole_file}
            }
            set file [open $path a]
            puts $file $name
            close $file
        }
        puts "Round $round: [join [lrange $lines 1 end] {, }]"
        continue
    }

    run openroad -python -exit $scripts/metal_wires.py splice $build/metal_edit.odb $build/metal_routed.odb \
        $build/metal_routed.def $touched_file $build/6_eco.odb --edit-def $build/metal_edit.def --kept $kept_file
    elapsed "spliced"

    # Antennas on the spliced database, as the finishing stage and the
    # sign-off judge them: the router mends them by jumpers on the global
    # route only, and in run M18 a Metal2 wire to a spare NOR's input kept
    # a ratio of 210 against 200 after five tries. A spare whose input
    # breaks the rule is left out of a new plan; any other pin stops the
    # stage.
    set ::env(ODB)    $build/6_eco.odb
    set ::env(REPORT) $reports/metal_antennas.txt
    run openroad -exit -no_init -no_splash [file join $flow_dir metal_antennas.tcl]
    set file [open $reports/metal_antennas.txt]
    set text [read $file]
    close $file
    set net ""
    set pin ""
    set spares {}
    set others {}
    foreach line [split $text \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> pin]} {
            continue
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "antenna report: a violation before any pin in $reports/metal_antennas.txt"
            }
            if {[regexp {^spare_\d+_} $pin]} {
                if {$pin ni $spares} { lappend spares $pin }
            } elseif {"$net $pin" ni $others} {
                lappend others "$net $pin"
            }
        }
    }
    if {[llength $others]} {
        error "antenna violations on pins that are not spares: [join $others {, }]"
    }
    if {[llength $spares] == 0} {
        break
    }
    if {$round == 8} {
        error "antenna violations left after $round rounds: [join $spares {, }]"
    }
    set file [open $exclude_file a]
    foreach name $spares {
        puts $file $name
    }
    close $file
    set plan 1
    puts "Round $round: antennas, exclude [join $spares {, exclude }]"
}

# Layers whose wires differ from the kit ECO's, for the sign-off
# configuration's [frozen] layers
run openroad -python -exit $scripts/metal_wires.py compare $start_odb $build/6_eco.odb $reports/metal_layers.txt
elapsed "compared"
