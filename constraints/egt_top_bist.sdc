# periods of the speed grade, in ps, from the environment
set core_period $::env(EGT_CORE_PERIOD)
set axi_period $::env(EGT_AXI_PERIOD)
set scan_shift 0
source [file join [file dirname [info script]] egt_top_clocks.tcl]

# the SRAM collars on the BIST port are timed as functional logic; scan and test mode are off
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] egt_top_test.tcl]
hold_test_mode 0

source [file join [file dirname [info script]] egt_top_ports.tcl]
