read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/final.def

# signal and clock wires over the cells; the supply straps would cover them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
