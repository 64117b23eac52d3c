# flow constraints: scan_en and test mode stay free, so that the shift paths get hold repair
set core_period $::env(EGT_CORE_PERIOD)
set axi_period $::env(EGT_AXI_PERIOD)
set scan_shift 0
source [file join [file dirname [info script]] egt_top_clocks.tcl]
source [file join [file dirname [info script]] egt_top_ports.tcl]

# scan_en changes only while the clocks are stopped, one shift period before the
# next edge (scan test description, Capture), so its paths take that bound here
# and not a core cycle: the shift period less its 40% input budget. the shift
# mode's constraints leave scan_en free and time these paths at that period on
# the final layout, which is the sign-off of this bound
set shift_period 10000
set_max_delay [expr {0.6 * $shift_period}] -from [get_ports scan_en]
