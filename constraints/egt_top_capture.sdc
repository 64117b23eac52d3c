# periods of the speed grade, in ps, from the environment
set core_period $::env(EGT_CORE_PERIOD)
set axi_period $::env(EGT_AXI_PERIOD)
set scan_shift 0
source [file join [file dirname [info script]] egt_top_clocks.tcl]

# at-speed capture: scan_en low, test mode still on
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] egt_top_test.tcl]
hold_test_mode 1

source [file join [file dirname [info script]] egt_top_ports.tcl]
