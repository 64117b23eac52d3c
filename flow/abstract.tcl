source flow/load.tcl

# views of the routed tile, without the input drivers, which would count into every arc;
# port budgets count from the built tree
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
open_stage final

set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef

file mkdir $views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
