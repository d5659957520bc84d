# ------------------------------------------------------------------
# route_eco.tcl    Timing repair on the routed database
# ------------------------------------------------------------------

# Master and place of every instance, to find what a repair changed
proc placement_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# Pins of every signal net, to find the nets that repair joined or split
proc net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set state [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    return $state
}

# Every net on a new, replaced, resized or moved instance, and every net
# whose pins repair changed, loses its wires, because the router stops
# (DRT-0206) on a net that a removed buffer joined if it keeps them.
# Returns those nets.
proc changed_nets {place_before nets_before} {
    set block [ord::get_db_block]
    set nets  [dict create]
    dict for {name state} [placement_state] {
        if {[dict exists $place_before $name] && [dict get $place_before $name] eq $state} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name pins} [net_state] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set nets $name [$block findNet $name]
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $nets
}

# The changed nets are routed globally with the routing stage's settings,
# the whole design at once, and each of them must get a route. The
# detailed router then keeps the wires that are left.
proc route_globally {nets congestion_report {allow_congestion 0}} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    set extra [expr {$allow_congestion ? "-allow_congestion" : ""}]
    global_route -congestion_iterations 50 -congestion_report_file $congestion_report {*}$extra
    set ::global_routes 1
    if {$allow_congestion && [file exists $congestion_report]} {
        set handle [open $congestion_report]
        set overflowed [regexp -all {violation type} [read $handle]]
        close $handle
        puts "Global route: $overflowed congested regions ($congestion_report)"
    }
    set unguided {}
    dict for {name net} $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
    }
}

# A nominal SPEF read at each corner through a copy with that corner's
# capacitance scale, as the sign-off reads its extraction
proc read_corner_spefs {spef corners} {
    foreach corner $corners {
        set path [file rootname $spef]_$corner.spef
        write_corner_spef $spef $path $corner
        read_spef -corner $corner $path
    }
}

# Extracted parasitics at each corner, from the flow's nominal rules.
# Extraction in this session would rewrite the routed wires, which the
# router then refuses (DRT-1010), so it runs on a saved copy elsewhere.
proc read_extracted {odb spef corners} {
    global flow_dir threads
    write_db $odb
    set ::env(ODB)  $odb
    set ::env(SPEF) $spef
    exec openroad -exit -no_init -threads $threads [file join $flow_dir extract.tcl] \
        >@ stdout 2>@ stderr
    unset ::env(ODB) ::env(SPEF)
    file delete $odb
    read_corner_spefs $spef $corners
}

# Endpoints that miss: functional setup at slow and hold at fast with the
# test controls free. The two reset synchronizer pins fed from rst_n do
# not count: their setup under the repair constraints' half-period budget
# is bounded in sign-off by a max delay instead. The caller has loaded
# the repair constraints.
proc timing_misses {} {
    set misses 0
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
                      -group_path_count 200 -endpoint_path_count 1] {
        if {![string match u_core_reset.* [get_full_name [get_property $path endpoint]]]} {
            incr misses
        }
    }
    puts [format "Functional setup slow WNS %.3f TNS %.3f" \
              [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set misses [expr {$misses + [llength [find_timing_paths -path_delay min -corner fast -slack_max 0.0 \
                                               -group_path_count 200 -endpoint_path_count 1]]}]
    puts [format "Repair SDC hold fast WNS %.3f TNS %.3f" \
              [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
    return $misses
}

# Repairs setup in the functional mode and hold with the test controls
# free, on extracted parasitics, then reroutes what the repair touched.
# The caller has loaded the repair constraints. Returns the number of
# instances added or changed, 0 when no endpoint misses. The setup margin
# of 0.1 ns covers what rerouting takes back on the counter paths.
proc repair_routed_timing {odb spef corners route_args} {
    # The resizer needs estimates of its own before the SPEF replaces
    # them, or it stops with EST-0104. Taken from global routes, they
    # stopped repair_design with RSZ-0074 on a net whose guides no longer
    # reached both pins, so new nets are estimated from placement.
    estimate_parasitics -placement
    read_extracted $odb $spef $corners
    set misses [timing_misses]
    puts "Routed: $misses endpoints miss"
    if {$misses == 0} {
        return 0
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # Routed detours load some SRAM outputs and drive some SRAM inputs
    # past their pins' limits (64 fF, 0.595 ns at slow). Sign-off's slow
    # corner has 12 % more capacitance than the flow's nominal rules, and
    # the SRAM inputs are held near 80 % of their limit there.
    set before      [placement_state]
    set nets_before [net_state]
    repair_design -slew_margin 30 -cap_margin 15
    repair_timing -setup -setup_margin 0.1 -max_utilization 70
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.05 -max_utilization 70
    place_hold_delays $corners ""

    # The new and resized cells are legalized near their places, with the
    # tree buffers, spares and shared tie cells locked. Free tie cells
    # move, and their rerouted nets at the SRAMs' bottom pins then collide
    # with the macros and their Metal4 blockages.
    legalize_near $before 0 $before

    # Every net on a new, resized or moved instance, or with changed pins,
    # loses its wires and is routed afresh. The whole design is routed
    # globally with the routing stage's layer adjustments, because an
    # incremental global route opened in this fresh session without them
    # can spend a very long time in maze routing.
    set changed 0
    dict for {name state} [placement_state] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            incr changed
        }
    }
    set nets [changed_nets $before $nets_before]
    puts "Routed repair: $changed instances added or changed, [dict size $nets] nets rerouted"
    if {$changed > 0 || [dict size $nets] > 0} {
        global reports
        route_globally $nets $reports/6_repair_congestion.rpt
        detailed_route_changes $route_args
    }
    return $changed
}

# Detailed routing of a change on the routed database. Pin access can stop
# with DRT-1231 on a pin whose net the change did not touch, so that net
# loses its wires and the router runs again, at most five times, with
# every net that had no wire before the first attempt cleared again.
# Markers left at such a stop can outlast the retries, and the frozen ECO
# stage routes their nets again in a session of its own.
proc detailed_route_changes {route_args} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
            lappend unrouted $net
        }
    }
    for {set attempt 1} {1} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set output [utl::redirectStringEnd]
        puts -nonewline $output
        if {!$failed} {
            return
        }
        if {$attempt > 5 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
            error $message
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no net on $inst_name/$pin_name after DRT-1231"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set cleared 0
        foreach other $unrouted {
            if {[$other getWire] ne "NULL"} {
                odb::dbWire_destroy [$other getWire]
                incr cleared
            }
        }
        puts "Pin access failed on $inst_name/$pin_name: [$net getName] is routed again,\
            with $cleared nets that the stopped run had routed"
    }
}

# Detailed routing of the changed nets on ROUTE_THREADS threads, then
# antenna repair and routing again while a violation is left, at most
# three times.
proc route_and_mend_antennas {route_args antenna_report} {
    global threads
    set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
    set_thread_count $route_threads
    detailed_route_changes $route_args
    set rounds 0
    while {[check_antennas -report_file $antenna_report] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        connect_supplies
        detailed_route_changes $route_args
        incr rounds
    }
    set_thread_count $threads
}

# Only the new and resized cells move, with the cells within 15 um to
# either side and two rows up or down free to make room, because a resized
# cell legalized among locked cells in a full row lands far away and its
# paths lose what the resizing gained. Clock tree buffers, spare cells
# (which a metal-only fix expects where they were placed) and shared tie
# cells stay locked everywhere.
# With crowded set, only a replacement that overlaps another cell gets
# room. New cells are first set on the nearest free sites outside that
# room (settle_new_cells) and stay locked with every replacement that
# overlaps nothing, because room for every port hold buffer would free
# thousands of cells whose moves count as changes, and the legalizer would
# push the replacements beside them far along the rows.
# With origin, the placement state that an ECO's moves count from, a cell
# that has moved from it stays locked, and the legalizer searches at most
# 12 um across and 8 um (two rows) up or down, so that a freed cell moves
# less than the ECO's limit of 20 um in all.
proc legalize_near {before {crowded 0} {origin {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set window_x [expr {round(15.0 * $dbu)}]
    set window_y [expr {round(4.0 * $dbu)}]
    set bin      [expr {round(10.0 * $dbu)}]

    # Row segments by their lower edge
    set segments [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        dict lappend segments [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
    }

    # Placed cells by row and 10 um bin
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
            continue
        }
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
            dict lappend bins [list [$box yMin] $column] $inst
        }
    }

    set changed {}
    set kept    {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        } else {
            lappend kept $inst
        }
    }

    set windows 0
    set free [dict create]
    set rooms {}
    set settle {}
    set needs_room {}
    foreach inst $changed {
        set box [$inst getBBox]
        if {!$crowded} {
            lappend needs_room $inst
            continue
        }
        if {![dict exists $before [$inst getName]]} {
            lappend settle $inst
            continue
        }
        if {$crowded} {
            # A replacement wider than its cell can reach past the end of
            # its row, where it overlaps nothing yet stands off the rows
            # and fails the placement check, so it counts as overlapping.
            set overlap 1
            if {[dict exists $segments [$box yMin]]} {
                foreach segment [dict get $segments [$box yMin]] {
                    lassign $segment row_x0 row_x1
                    if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} {
                        set overlap 0
                        break
                    }
                }
            }
            for {set column [expr {[$box xMin] / $bin}]} {!$overlap && $column <= ([$box xMax] - 1) / $bin} {incr column} {
                if {![dict exists $bins [list [$box yMin] $column]]} {
                    continue
                }
                foreach other [dict get $bins [list [$box yMin] $column]] {
                    set other_box [$other getBBox]
                    if {$other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
                        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                        set overlap 1
                        break
                    }
                }
                if {$overlap} {
                    break
                }
            }
            if {!$overlap} {
                lappend settle $inst
            } else {
                lappend needs_room $inst
            }
        }
    }

    # Neighbours that may shift: small cells outside the clock tree, the
    # spares and the shared tie cells. In the crowded way a wide neighbour,
    # such as a flip-flop, stays, because between the capture banks the
    # legalizer finds no place within its limit for a freed flip-flop.
    set wide [expr {round(4.8 * $dbu)}]
    set movable {}
    foreach inst $kept {
        set name [$inst getName]
        if {![string match clkbuf_* $name] && ![string match clkload* $name]
            && ![string match spare_* $name] && ![string match sg13g2_tie* [[$inst getMaster] getName]]
            && !($crowded && [[$inst getMaster] getWidth] > $wide)} {
            lappend movable $inst
        }
    }

    # An overlapping replacement first takes a free run within 19 um, or
    # the place of a small neighbour that finds one; only those without
    # either get room with their neighbours free.
    if {$crowded} {
        set overlapping $needs_room
        set needs_room [settle_new_cells $overlapping {} [expr {19 * $dbu}] $movable]
        # Then one that pushes the cells beside it apart, in its own row or
        # one or two rows up or down, none of them further than 19 um
        set pushable [dict create]
        set ignore   [dict create]
        foreach inst [concat $kept $settle] {
            set name [$inst getName]
            if {![dict exists $before $name]} {
                dict set ignore $inst 1
            } elseif {![string match clkbuf_* $name] && ![string match clkload* $name]
                      && ![string match spare_* $name] && ![[$inst getMaster] isBlock]} {
                dict set pushable $inst 1
            }
        }
        set pushed {}
        set rest   {}
        foreach inst $needs_room {
            if {[push_into_row $inst $pushable $ignore [expr {19 * $dbu}]]} {
                lappend pushed $inst
            } else {
                lappend rest $inst
            }
        }
        puts "Cells placed by pushing neighbours along the row: [llength $pushed], [llength $rest] left"
        set needs_room $rest
        foreach inst $overlapping {
            if {$inst ni $needs_room} {
                lappend settle $inst
            }
        }
    }
    foreach inst $needs_room {
        set box [$inst getBBox]
        incr windows
        set x0 [expr {[$box xMin] - $window_x}]
        set x1 [expr {[$box xMax] + $window_x}]
        set y0 [expr {[$box yMin] - $window_y}]
        set y1 [expr {[$box yMax] + $window_y}]
        lappend rooms [list $x0 [expr {[$box yMin] - 2 * [$box getDY]}] \
                           $x1 [expr {[$box yMax] + 2 * [$box getDY]}]]
        set height [$box getDY]
        foreach step {-2 -1 0 1 2} {
            set row_y [expr {[$box yMin] + $step * $height}]
            for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
                if {![dict exists $bins [list $row_y $column]]} {
                    continue
                }
                foreach other [dict get $bins [list $row_y $column]] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1
                        && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
                        dict set free $other 1
                    }
                }
            }
        }
    }

    set locked {}
    set freed  0
    if {$crowded} {
        set new_cells {}
        foreach inst $settle {
            if {![dict exists $before [$inst getName]]} {
                lappend new_cells $inst
            }
        }
        settle_new_cells $new_cells $rooms
        foreach inst $settle {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set may_move [dict create]
    foreach inst $movable {
        set name [$inst getName]
        if {[dict size $origin] && (![dict exists $origin $name]
                || [lrange [dict get $origin $name] 1 2] ne [$inst getLocation])} {
            continue
        }
        dict set may_move $inst 1
    }
    foreach inst $kept {
        if {[dict exists $free $inst] && [dict exists $may_move $inst]} {
            incr freed
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "Legalization: [llength $changed] new or resized cells, $windows given room,\
          $freed cells beside them free to move"
    # In the crowded way no cell may go further than the ECO's move limit
    # (20 um): the legalizer searches 18 um across and 8 um, two rows,
    # up or down.
    # Should it fail, the database is as before, and the legalizer runs
    # again without the limit, which the ECO's move check then judges.
    if {$crowded} {
        if {[catch {detailed_placement -max_displacement {18 8}} message]} {
            puts "Legalization within 18 um failed ($message); legalizing without the limit"
            detailed_placement
        }
    } elseif {[dict size $origin]} {
        if {[catch {detailed_placement -max_displacement {12 8}} message]} {
            puts "Legalization within 12 um failed ($message); legalizing without the limit"
            detailed_placement
        }
    } else {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Places a cell in its own row, or one or two rows up or down, by pushing
# the cells beside it apart, at the smallest shift of its own, where every
# cell pushed may move and none moves, nor the cell itself, further than
# reach (database units).
# Cells in ignore do not count. Returns 1 when placed.
proc push_into_row {inst pushable ignore reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$inst getBBox]
    set ty    [$box yMin]
    set rx0   [$box xMin]
    set width [$box getDX]
    set height [$box getDY]
    foreach dy [list 0 -$height $height [expr {-2 * $height}] [expr {2 * $height}]] {
        set y [expr {$ty + $dy}]
        set segment {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == $y && [$row_box xMin] <= $rx0 && $rx0 < [$row_box xMax]} {
                set segment [list [$row_box xMin] [$row_box xMax] [$row getSpacing] [$row getOrient]]
                break
            }
        }
        if {![llength $segment]} {
            continue
        }
        lassign $segment sx0 sx1 pitch orient
        set items {}
        foreach other [$block getInsts] {
            if {$other eq $inst || [dict exists $ignore $other]
                || [$other getPlacementStatus] ni {PLACED LOCKED FIRM FIXED COVER}} {
                continue
            }
            # Every cell of the row segment counts, because a chain of
            # abutting cells, each pushed by less than reach, can run past
            # any window into a cell beyond it.
            set other_box [$other getBBox]
            if {[$other_box yMin] > $y || [$other_box yMax] <= $y
                || [$other_box xMax] <= $sx0 || [$other_box xMin] >= $sx1} {
                continue
            }
            lappend items [list [$other_box xMin] [$other_box xMax] $other [dict exists $pushable $other]]
        }
        set items [lsort -integer -index 0 $items]
        set steps [expr {($reach - abs($dy)) / $pitch}]
        for {set step 0} {$step <= 2 * $steps} {incr step} {
            set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
            set nx0 [expr {$rx0 + $shift}]
            set nx1 [expr {$nx0 + $width}]
            if {$nx0 < $sx0 || $nx1 > $sx1} {
                continue
            }
            set middle [expr {$nx0 + $nx1}]
            set moves {}
            set ok 1
            # To the right
            set cursor $nx1
            foreach item $items {
                lassign $item x0 x1 other may
                if {$x0 + $x1 < $middle} {
                    continue
                }
                if {$x0 >= $cursor} {
                    break
                }
                if {!$may || $cursor - $x0 > $reach} {
                    set ok 0
                    break
                }
                lappend moves $other $cursor
                set cursor [expr {$cursor + $x1 - $x0}]
            }
            if {!$ok || $cursor > $sx1} {
                continue
            }
            # To the left
            set cursor $nx0
            foreach item [lreverse $items] {
                lassign $item x0 x1 other may
                if {$x0 + $x1 >= $middle} {
                    continue
                }
                if {$x1 <= $cursor} {
                    break
                }
                if {!$may || $x1 - $cursor > $reach} {
                    set ok 0
                    break
                }
                set cursor [expr {$cursor - ($x1 - $x0)}]
                lappend moves $other $cursor
            }
            if {!$ok || $cursor < $sx0} {
                continue
            }
            foreach {other x} $moves {
                $other setLocation $x $y
            }
            $inst setOrient $orient
            $inst setLocation $nx0 $y
            puts [format "Cell %s moves %.2f um across and %.2f um up and pushes %d cells" [$inst getName] \
                      [expr {double($shift) / $dbu}] [expr {double($dy) / $dbu}] [expr {[llength $moves] / 2}]]
            return 1
        }
    }
    return 0
}

# The nearest run of free sites in gaps (row y to runs {x0 x1 pitch
# origin orient}) where a cell of the width fits, for a cell at tx ty,
# within twelve rows; runs that skip names as "y x0" are passed over.
# Returns {cost y index x orient}, or {} where none fits.
proc nearest_run {gaps row_ys height tx ty width {skip {}}} {
    set best {}
    set best_cost -1
    foreach y $row_ys {
        set dy [expr {abs($y - $ty)}]
        if {$dy > 12 * $height || ![dict exists $gaps $y]} {
            continue
        }
        if {$best_cost >= 0 && $dy >= $best_cost} {
            continue
        }
        set index 0
        foreach gap [dict get $gaps $y] {
            lassign $gap g0 g1 pitch origin orient
            # The first site at or after g0, and the last start that fits
            set low  [expr {$origin + (($g0 - $origin + $pitch - 1) / $pitch) * $pitch}]
            set high [expr {$origin + (($g1 - $width - $origin) / $pitch) * $pitch}]
            if {$high >= $low && "$y $g0" ni $skip} {
                set x [expr {$origin + (($tx - $origin) / $pitch) * $pitch}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x - $tx) + $dy}]
                if {$best_cost < 0 || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $cost $y $index $x $orient]
                }
            }
            incr index
        }
    }
    return $best
}

# Takes a cell of the width at x out of run index of row y
proc take_run {gaps_name y index x width} {
    upvar $gaps_name gaps
    lassign [lindex [dict get $gaps $y] $index] g0 g1 pitch origin orient
    set pieces {}
    if {$x > $g0} {
        lappend pieces [list $g0 $x $pitch $origin $orient]
    }
    if {$x + $width < $g1} {
        lappend pieces [list [expr {$x + $width}] $g1 $pitch $origin $orient]
    }
    dict set gaps $y [lreplace [dict get $gaps $y] $index $index {*}$pieces]
}

# Sets each cell on the nearest run of free sites, within twelve
# rows up or down, outside every placed cell, hard blockage and room (boxes
# x0 y0 x1 y1 in database units), in the row's orientation, and no
# further than reach (database units) where reach is given. A cell with
# no such run is left where it is, for the legalizer, and the cells left
# are returned.
proc settle_new_cells {cells rooms {reach 0} {movable {}}} {
    if {![llength $cells]} {
        return {}
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst 1
    }

    # Row segments by their lower edge
    set segments [dict create]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
        set height [$box dy]
    }
    set row_ys [lsort -integer [dict keys $segments]]
    set y_low  [lindex $row_ys 0]

    # Taken intervals by row
    set taken [dict create]
    set add_box {{x0 y0 x1 y1} {
        upvar taken taken height height y_low y_low
        set first [expr {max(0, ($y0 - $y_low) / $height)}]
        for {set index $first} {$y_low + $index * $height < $y1} {incr index} {
            set y [expr {$y_low + $index * $height}]
            if {$y + $height > $y0} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }}
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED COVER}} {
            continue
        }
        set box [$inst getBBox]
        apply $add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    # Soft blockages keep global placement out of the through-bus strips,
    # whose own registers and hold cells stand there, and bind no
    # legalization, so only hard ones count.
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        apply $add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach room $rooms {
        apply $add_box {*}$room
    }

    # Free runs by row: {x0 x1 pitch origin orient}
    set gaps [dict create]
    foreach y $row_ys {
        set intervals {}
        if {[dict exists $taken $y]} {
            set intervals [lsort -integer -index 0 [dict get $taken $y]]
        }
        foreach segment [dict get $segments $y] {
            lassign $segment sx0 sx1 pitch orient
            set cursor $sx0
            foreach interval $intervals {
                lassign $interval ix0 ix1
                if {$ix1 <= $cursor || $ix0 >= $sx1} {
                    continue
                }
                if {$ix0 > $cursor} {
                    dict lappend gaps $y [list $cursor $ix0 $pitch $sx0 $orient]
                }
                set cursor [expr {max($cursor, $ix1)}]
            }
            if {$cursor < $sx1} {
                dict lappend gaps $y [list $cursor $sx1 $pitch $sx0 $orient]
            }
        }
    }

    set settled  0
    set left     {}
    set farthest 0
    set far      0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] tx ty
        set best [nearest_run $gaps $row_ys $height $tx $ty $width]
        set best_cost [expr {[llength $best] ? [lindex $best 0] : -1}]
        if {$best_cost < 0 || ($reach > 0 && $best_cost > $reach)} {
            lappend left $inst
            continue
        }
        lassign $best best_cost y index x orient
        if {$best_cost > 60 * $dbu && $far < 20} {
            puts [format "Far cell %-24s %-16s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
                      [[$inst getMaster] getName] [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr far
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        set farthest [expr {max($farthest, $best_cost)}]
        incr settled
        take_run gaps $y $index $x $width
    }
    puts [format "Cells on free sites: %d, largest distance %.1f um, %d without a free site in reach" \
              $settled [expr {double($farthest) / $dbu}] [llength $left]]

    # A cell left takes the place of one movable neighbour, with the free
    # sites beside it, where that neighbour finds a free run of its own:
    # both within reach.
    if {![llength $left] || ![llength $movable]} {
        return $left
    }
    set residents [dict create]
    foreach inst $movable {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend residents [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set still    {}
    set swapped  0
    foreach inst $left {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] tx ty
        set best {}
        set best_cost -1
        foreach y $row_ys {
            set dy [expr {abs($y - $ty)}]
            if {$dy > $reach || ![dict exists $residents $y] || ![dict exists $segments $y]} {
                continue
            }
            foreach resident [dict get $residents $y] {
                lassign $resident x0 x1 other
                if {abs($x0 - $tx) + $dy > 2 * $reach} {
                    continue
                }
                # The neighbour's sites with the free runs that touch them
                set a $x0
                set b $x1
                set skip {}
                set found 0
                foreach gap [dict get $gaps $y] {
                    lassign $gap g0 g1 gap_pitch gap_origin gap_orient
                    if {$g1 == $x0} {
                        set a $g0
                        lappend skip "$y $g0"
                    }
                    if {$g0 == $x1} {
                        set b $g1
                        lappend skip "$y $g0"
                    }
                }
                foreach segment [dict get $segments $y] {
                    lassign $segment sx0 sx1 seg_pitch seg_orient
                    if {$sx0 <= $x0 && $x1 <= $sx1} {
                        set pitch  $seg_pitch
                        set origin $sx0
                        set orient $seg_orient
                        set found  1
                        break
                    }
                }
                if {!$found} {
                    continue
                }
                set low  [expr {$origin + (($a - $origin + $pitch - 1) / $pitch) * $pitch}]
                set high [expr {$origin + (($b - $width - $origin) / $pitch) * $pitch}]
                if {$high < $low} {
                    continue
                }
                set x [expr {$origin + (($tx - $origin) / $pitch) * $pitch}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x - $tx) + $dy}]
                if {$cost > $reach || ($best_cost >= 0 && $cost >= $best_cost)} {
                    continue
                }
                lassign [$other getLocation] ox oy
                set run [nearest_run $gaps $row_ys $height $ox $oy [[$other getMaster] getWidth] $skip]
                if {![llength $run] || [lindex $run 0] > $reach} {
                    continue
                }
                set best_cost $cost
                set best [list $y $x $orient $other $a $b $pitch $origin $run]
            }
        }
        if {$best_cost < 0} {
            lappend still $inst
            continue
        }
        lassign $best y x orient other a b pitch origin run
        # The neighbour first, since its run lies outside the span
        lassign $run other_cost other_y other_index other_x other_orient
        take_run gaps $other_y $other_index $other_x [[$other getMaster] getWidth]
        set box [$other getBBox]
        dict set residents $y [lsearch -all -inline -not -index 2 [dict get $residents $y] $other]
        $other setOrient $other_orient
        $other setLocation $other_x $other_y
        # The span loses its runs and takes the cell
        set runs {}
        foreach gap [dict get $gaps $y] {
            lassign $gap g0 g1
            if {$g1 <= $a || $g0 >= $b} {
                lappend runs $gap
            }
        }
        if {$x > $a} {
            lappend runs [list $a $x $pitch $origin $orient]
        }
        if {$x + $width < $b} {
            lappend runs [list [expr {$x + $width}] $b $pitch $origin $orient]
        }
        dict set gaps $y [lsort -integer -index 0 $runs]
        $inst setOrient $orient
        $inst setLocation $x $y
        incr swapped
        puts [format "Cell %s takes the place of %s, which moves %.1f um" [$inst getName] [$other getName] \
                  [expr {double($other_cost) / $dbu}]]
    }
    puts "Cells placed in a neighbour's place: $swapped, [llength $still] left"
    return $still
}
