source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers, with minimum
# delays of 0; in scan shift every port takes 40% of its clock's period
proc port_budget {direction clock delay ports} {
  set_${direction}_delay {*}$clock -max $delay $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set test [at_mean_arrival tck]
set core_share [expr {0.4 * $core_period}]
set axi_share [expr {0.4 * $axi_period}]
set test_share [expr {0.4 * $tck_period}]

# hit lanes
port_budget input $core [expr {$scan_shift ? $core_share : 425}] [get_ports {hit_data* hit_valid*}]

# cluster streams and vertex time
port_budget input $core [expr {$scan_shift ? $core_share : 470}] [get_ports {cluster_data* cluster_valid* vertex_time* vertex_valid}]
port_budget output $core [expr {$scan_shift ? $core_share : 470}] [get_ports cluster_ready*]

# tag streams
port_budget input $core [expr {$scan_shift ? $core_share : 375}] [get_ports tag_ready*]
port_budget output $core [expr {$scan_shift ? $core_share : 375}] [get_ports {tag_data* tag_valid*}]

# pass-through bus
port_budget input $core [expr {$scan_shift ? $core_share : 520}] [get_ports bus_in*]
port_budget output $core [expr {$scan_shift ? $core_share : 520}] [get_ports bus_out*]

# scan
port_budget input $core $core_share [get_ports {scan_en scan_in*}]
port_budget output $core $core_share [get_ports scan_out*]

# AXI4-Lite
set axi_inputs {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}
set axi_outputs {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}
port_budget input $axi [expr {$scan_shift ? $axi_share : 940}] [get_ports $axi_inputs]
port_budget output $axi [expr {$scan_shift ? $axi_share : 940}] [get_ports $axi_outputs]

# TAP
port_budget input $test $test_share [get_ports {tms tdi}]
port_budget output $test $test_share [get_ports tdo]

# the resets are asynchronous and have no input delay; each is bounded to one
# period of its own clock, to its synchronizers (for trst_n the TAP's own
# flip-flops) and, in test mode, through the bypass to the functional flip-flops. the same bound covers the paths from
# core_rst_n and axi_rst_n straight to the handshake outputs that they force low
# (cluster_ready, tag_valid, the AXI ready and valid signals), where the output
# budget comes off the bound, so the neighbour sees the handshake fall in time
# for its next edge, as if a register had dropped it
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]

# the core reset also drops the AXI ready signals, whose budget counts in AXI cycles
set_max_delay $axi_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {axi_awready axi_wready axi_arready}]

# no removal or hold check applies to the resets, by the release conditions that
# the documents give: in operation the core and AXI resets are released through
# their synchronizers; with test mode on, the tester changes them only while the
# clocks are stopped, one shift period from the edges on either side (scan test
# description, Test-mode entry); trst_n rises only while tck is held, from one tck
# period before to one after (integration notes, Clocks and resets)
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n trst_n}]
