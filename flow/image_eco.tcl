read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/final.def

# the cells that the ECO added, highlighted over the cells and macros of the release
set list [open $::env(FLOW_ECO_CELLS)]
set count 0
foreach line [split [read $list] "\n"] {
  if {$line eq ""} {
    continue
  }
  gui::highlight_inst [lindex $line 0] 0
  incr count
}
close $list
puts "image: $count cells highlighted"

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
