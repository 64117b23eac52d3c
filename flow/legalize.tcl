source flow/load.tcl
open_stage $::env(FLOW_START)

# port buffers, then slew, load and fanout, then legal sites
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

save_stage placed
write_def $build/placed.def
write_verilog $build/placed.v
