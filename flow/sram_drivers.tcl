# ------------------------------------------------------------------
# sram_drivers.tcl    Stronger drivers for SRAM inputs near their slew limit
# ------------------------------------------------------------------

# The next drive of a cell's function that the kit has and repair may
# use, or "" if there is none: sg13g2_nand2b_1 gives sg13g2_nand2b_2.
proc stronger_master {master dont_use} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} {
        return ""
    }
    foreach next {2 4 8 16} {
        set name ${base}_$next
        if {$next <= $drive || $name in $dont_use} {
            continue
        }
        set found [[ord::get_db] findMaster $name]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return ""
}

# The signal inputs of every SRAM, clocks aside, as a list of the STA pin
# name and the database pin
proc sram_inputs {} {
    set found {}
    dict for {role inst} [find_srams] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]
                || [$mterm getName] in {A_CLK B_CLK}} {
                continue
            }
            lappend found [list $inst_name/[$mterm getName] $iterm]
        }
    }
    return $found
}

# Every SRAM input slew must stay under 80% of its limit at sign-off, and
# the frozen ECO stage buffers a pin only above 85% in the flow's
# extraction. The driver of each input whose slew at slow exceeds the
# given share of its limit therefore takes the next drive, up to three
# times. Delay cells keep their size, since their delay holds a hold
# margin. Returns the names of the resized instances.
proc size_sram_drivers {share limit dont_use} {
    set resized {}
    foreach entry [sram_inputs] {
        lassign $entry pin_name iterm
        set pin [get_pins $pin_name]
        for {set step 0} {$step < 3} {incr step} {
            set slew [get_property $pin slew_max]
            if {$slew <= $share * $limit} {
                break
            }
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [string match *dlygate* [[$driver getMaster] getName]]} {
                break
            }
            set master [stronger_master [$driver getMaster] $dont_use]
            if {$master eq ""} {
                break
            }
            set old [[$driver getMaster] getName]
            if {![$driver swapMaster $master]} {
                error "[$driver getName]: $old cannot give way to [$master getName]"
            }
            puts [format "  %-60s slew %.3f ns: %s %s to %s" $pin_name $slew \
                      [$driver getName] $old [$master getName]]
            lappend resized [$driver getName]
        }
    }
    return [lsort -unique $resized]
}
