source flow/load.tcl

# views without the input drivers, which would count into every arc
set ::env(TIMING_VIEWS) 1
open_stage placed
estimate_parasitics -placement

set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
file mkdir $views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
