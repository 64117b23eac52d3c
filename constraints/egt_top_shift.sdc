set core_period 10000
set axi_period 10000
set scan_shift 1
source [file join [file dirname [info script]] egt_top_clocks.tcl]

# the chains shift at 100 MHz with test mode on, so the resets bypass their
# synchronizers. scan_en is 1 while the chains shift and changes only while the
# clocks are stopped, one shift period before the next edge (scan test
# description, Capture). it is left free here, so that its paths to every scan
# flip-flop and clock gate, in the tiles too, are timed at the shift period
# against its 40% input budget: within 6,000 ps of the change. the functional
# paths are then timed at 10 ns as well; the capture mode times them at speed
source [file join [file dirname [info script]] egt_top_test.tcl]
hold_test_mode 1

source [file join [file dirname [info script]] egt_top_ports.tcl]
