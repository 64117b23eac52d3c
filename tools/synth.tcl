set top $::env(FLOW_TOP)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

# standard cells first, as the first library sets the units
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}

# plain flops without a scan twin, and the scan flops that the flow swaps in later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# registers as written, so that the RTL and the netlist pair by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box $::env(FLOW_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(FLOW_INCLUDE) {*}$::env(FLOW_RTL)
link_design $top

# the instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical *.u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# the reset bypass cells stay as written, so that a held test mode cuts the raw reset
set bypass [get_cells -hierarchical {*.u_bypass_invert *.u_bypass_select}]
puts "reset bypass cells kept: [llength $bypass]"
if {[llength $bypass]} {
  set_dont_touch $bypass
}

read_sdc -read_dir $::env(FLOW_SDC_DIR) $::env(FLOW_SDC)

synthesize -stages $::env(FLOW_STAGES)

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
write_netlist $::env(FLOW_NETLIST)
