# ------------------------------------------------------------------
# hold_cells.tcl    Delay cells for hold misses that repair leaves
# ------------------------------------------------------------------

# Endpoints of instance pins that miss hold at one corner
proc hold_misses {corner} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                      -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] >= 0} {
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}

# Whether a net comes from a top-level port, straight or through buffers
proc from_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# repair_timing can leave a few endpoints (RSZ-0064) where a buffer on
# the shared net would cost its other loads their setup slack. Each one
# that keeps 1 ns of setup gets a delay cell of its own in front of the
# pin instead. The reset synchronizers' pins, fed from rst_n or presetn
# through port buffers at most, get one too, although the repair
# constraints' half-period budget leaves them no recovery slack: the
# functional mode bounds them by a max delay that ignores clock latency,
# and in shift the period is 40 ns. The cells are named hold_delay_N.
# parasitics is the estimate_parasitics option, or empty where the
# parasitics come from a SPEF. Returns how many were placed.
proc place_hold_delays {corners parasitics} {
    set block [ord::get_db_block]
    set cell_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set placed 0
    set index  0
    foreach corner $corners {
        foreach pin_name [hold_misses $corner] {
            set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
            set inst  [$iterm getInst]
            set net   [$iterm getNet]
            set reset_pin [expr {[[$iterm getMTerm] getName] eq "RESET_B" && [from_port $net]}]
            if {!$reset_pin && [get_property [get_pins $pin_name] slack_max] < 1.0} {
                puts "Hold miss left at $pin_name ($corner): setup too tight for a delay cell"
                continue
            }
            while {[$block findInst hold_delay_$index] ne "NULL"} {
                incr index
            }
            set name hold_delay_$index
            set cell [odb::dbInst_create $block $cell_master $name]
            set load [odb::dbNet_create $block ${name}_net]
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $load
            # odb refuses to reconnect a pin of a dont_touch instance
            # (ODB-0370), which the mark is lifted for.
            set untouched [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $load
            $inst setDoNotTouch $untouched
            $cell setLocation {*}[$inst getLocation]
            $cell setPlacementStatus PLACED
            puts "Delay cell $name in front of $pin_name ($corner)"
            incr placed
        }
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
    }
    return $placed
}
