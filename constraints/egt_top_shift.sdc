set core_period 10000
set axi_period 10000
set scan_shift 1
source [file join [file dirname [info script]] egt_top_clocks.tcl]

# the chains shift at 100 MHz, with scan_en high and the resets bypassing their synchronizers
set_case_analysis 1 [get_ports scan_en]
source [file join [file dirname [info script]] egt_top_test.tcl]
hold_test_mode 1

source [file join [file dirname [info script]] egt_top_ports.tcl]
