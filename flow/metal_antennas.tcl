# ------------------------------------------------------------------
# metal_antennas.tcl    Antenna check of the spliced metal ECO database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

foreach name {ODB REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_antennas.tcl: $name is not set"
    }
}
read_db $::env(ODB)
set nets [check_antennas -report_file $::env(REPORT)]
puts "Antenna violations: $nets nets"
