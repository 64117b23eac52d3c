source flow/load.tcl

read_verilog $build/synth.v
link_design $level
read_constraints

# cell area, each flop at the area of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set flop [setting scan flop]
set scan_flop [setting scan scan_flop]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp "^${flop}(.*)\$" [$master getName] -> rest]} {
    set master [$db findMaster ${scan_flop}$rest]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]

# core of the set utilization and shape, on whole rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite [setting floorplan site]]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$area * 100.0 / [setting floorplan utilization]}]
set aspect [setting floorplan aspect_ratio]
set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin [setting floorplan core_margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# a later revision keeps the released outline, so that the top and its pins stay as they are
if {[dict exists $::settings floorplan die]} {
  lassign [setting floorplan die] die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $area $core_width $core_height $die_width $die_height [expr {100.0 * $area / $core_width / $core_height}]]

initialize_floorplan -site [setting floorplan site] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_TRACKS)
set_routing_layers -signal [setting routing signal_layers] -clock [setting routing clock_layers]

# a later revision keeps the released pins, else the pins go on the spine edge with the clock in its middle
if {[dict exists $::settings floorplan pin_table]} {
  source [setting floorplan pin_table]
} else {
  set pin_layer [lindex [setting floorplan pin_layers] 0]
  place_pin -pin_name [setting floorplan clock_port] -layer $pin_layer \
    -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
  set edge [setting floorplan pin_edge]
  set_io_pin_constraint -direction input -region $edge:*
  set_io_pin_constraint -direction output -region $edge:*
  place_pins -hor_layers M4 -ver_layers [setting floorplan pin_layers] \
    -min_distance [setting floorplan pin_min_distance]
}

save_stage floorplan
