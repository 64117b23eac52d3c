set core_period 941
set axi_period 1882
set scan_shift 0
source [file join [file dirname [info script]] egt_top_clocks.tcl]

# test mode stays free, as while an instruction changes it; scan never shifts while the TAP is in use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] egt_top_ports.tcl]
