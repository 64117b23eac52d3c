# periods of the speed grade, in ps, from the environment
set core_period $::env(EGT_CORE_PERIOD)
set axi_period $::env(EGT_AXI_PERIOD)
set scan_shift 0
source [file join [file dirname [info script]] egt_top_clocks.tcl]

# test mode stays free, as while an instruction changes it; scan never shifts while the TAP is in use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] egt_top_ports.tcl]
