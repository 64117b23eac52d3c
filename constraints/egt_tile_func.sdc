set core_period 941
source [file join [file dirname [info script]] egt_tile_clock.tcl]

# scan shift is off in operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] egt_tile_ports.tcl]
