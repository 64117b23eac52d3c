set core_period 10000
source [file join [file dirname [info script]] egt_tile_clock.tcl]

# the chains shift at 100 MHz with scan_en held high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] egt_tile_ports.tcl]
