source flow/load.tcl
open_stage tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps up to the pins that the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins [setting grid pin_layer]
foreach layer {M1 M2} {
  add_pdn_stripe -grid core -layer $layer -width [setting grid rail_width] -followpins
}
foreach layer [setting grid strap_layers] width [setting grid strap_widths] \
    spacing [setting grid strap_spacings] pitch [setting grid strap_pitches] offset [setting grid strap_offsets] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set previous M1
foreach layer [concat M2 [setting grid strap_layers]] {
  add_pdn_connect -grid core -layers [list $previous $layer]
  set previous $layer
}
pdngen

save_stage grid
