# flow constraints: scan_en and test mode stay free, so that the shift paths get hold repair
set core_period 941
set axi_period 1882
set scan_shift 0
source [file join [file dirname [info script]] egt_top_clocks.tcl]
source [file join [file dirname [info script]] egt_top_ports.tcl]
