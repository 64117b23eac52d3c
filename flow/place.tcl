source flow/load.tcl
open_stage grid

set options [list -density [setting place density]]
if {[setting place timing_driven]} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage global
