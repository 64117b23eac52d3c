# core clock, and the AXI clock divided from it outside the block with its
# rising edges on every other core edge; both start at 0, so the crossings
# between them are timed as synchronous
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# test clock, asynchronous to both
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have typical views only
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# tck crossings: the BIST run bit and test mode enter the core and AXI domains
# through two-flop synchronizers, BIST done leaves through one into tck, and the
# fail flags are read only once that done is seen. hold means nothing between
# unrelated clocks, and setup gives way to a bound of one core cycle, so that
# every first stage settles within a cycle of the faster side
set crossing_bound $::env(EGT_CORE_PERIOD)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {core_clk axi_clk}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
