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

# clock arrival at the registers behind the clock pin, without derates, for the top's
# tree, which drives the pin at its own registers' mean arrival less this mean
unset_timing_derate
set clock_pin [setting floorplan clock_port]
set clock ""
foreach candidate [all_clocks] {
  if {[get_full_name [get_property $candidate sources]] eq $clock_pin} {
    set clock $candidate
  }
}
if {$clock eq ""} {
  error "views: no clock on $clock_pin"
}
set late {}
set early {}
foreach pin [all_registers -clock $clock -clock_pins] {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
  error "views: no register behind $clock_pin"
}
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set report [open $views/${level}_$corner.clock w]
puts $report "pin $clock_pin"
puts $report "registers [llength $late]"
puts $report [format "min_ps %.1f" [tcl::mathfunc::min {*}$early]]
puts $report [format "mean_ps %.1f" $mean]
puts $report [format "max_ps %.1f" [tcl::mathfunc::max {*}$late]]
close $report
