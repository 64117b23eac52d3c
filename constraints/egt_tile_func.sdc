# periods of the speed grade, in ps, from the environment
set core_period $::env(EGT_CORE_PERIOD)
source [file join [file dirname [info script]] egt_tile_clock.tcl]

# scan shift is off in operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] egt_tile_ports.tcl]
