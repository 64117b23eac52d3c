source flow/load.tcl
open_stage $::env(FLOW_START)

# the buffers of synthesis and of timing-driven placement are planned anew from
# where the cells now stand, since they were chosen before the long nets were known
remove_buffers

# port buffers, then slew, load and fanout, then legal sites
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin [setting place slew_margin] -cap_margin [setting place cap_margin]
detailed_placement
check_placement

save_stage legal
