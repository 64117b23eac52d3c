# the delta of release 1.2 is synthesized alone, then its cells join the routed top,
# where the top's own constraints time it
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name axi_clk -period 1882 [get_ports axi_clk]
