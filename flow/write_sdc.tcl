source flow/corners.tcl
source flow/load.tcl

# the mode's constraints alone, on the routed wires, since the port budgets count from the built tree
set ::clock_tree_built 1
read_db $build/final.odb
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
sta::worst_slack -max
read_sdc $::env(FLOW_MODE_SDC)
file mkdir [file dirname $::env(FLOW_VIEW)]
write_sdc $::env(FLOW_VIEW)
