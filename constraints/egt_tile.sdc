# flow constraints: scan_en stays free, so that the shift paths get hold repair
set core_period 941
source [file join [file dirname [info script]] egt_tile_clock.tcl]
source [file join [file dirname [info script]] egt_tile_ports.tcl]
