source flow/corners.tcl
source flow/load.tcl
open_routed_stage route
set_wire_rc -clock -layer [setting cts clock_wire_layer]

# port budgets count from a register picked on the extracted wires
read_extracted route
read_constraints
# registers keep the drives that the tree stage allowed
if {[dict exists $::settings cts register_dont_use]} {
  set_dont_use [get_lib_cells [setting cts register_dont_use]]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set markers [route_markers $build/reports/route_drc.rpt]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d router markers, %d slew or load misses" $setup $hold $markers $electrical]

# a round on the routed database where the extracted wires or the router left misses:
# repairs on the extracted slack, only the touched nets routed again
# a routed detour left one input at 372 ps of slew against the library's 320 ps, which
# sign-off fails, so slew and load misses start a round too. The wires of a round can
# leave a miss of their own (a scan hop across the die came out at -1.9 ps), so a second
# round follows where the first left one
set rounds 0
while {$setup < [setting eco setup_floor] || $hold < [setting eco hold_floor] || $markers > 0 || $electrical > 0} {
  if {$rounds == [setting eco rounds]} {
    puts [format "eco: %d rounds left setup %.1f ps, hold %.1f ps, %d router markers, %d slew or load misses" \
      $rounds $setup $hold $markers $electrical]
    break
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin [setting eco setup_margin]
  repair_hold [setting eco hold_margin]
  detailed_placement
  global_route -end_incremental
  filler_placement [setting route fill_cells]
  global_connect
  check_placement

  lassign [split [setting routing signal_layers] -] bottom top
  detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  incr rounds
  read_extracted eco
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set markers [route_markers $build/reports/eco_drc.rpt]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d router markers, %d slew or load misses" \
    $rounds $setup $hold $markers $electrical]
}
if {$rounds == 0} {
  puts "eco: nothing to mend"
  file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
}

# drive recovery on the extracted wires, where the level's settings ask for it: cells that
# keep the margin take a smaller size, and the nets of those that moved are routed again
if {[dict exists $::settings eco recover_margin]} {
  source flow/leakage.tcl
  remove_fillers
  global_route -start_incremental
  recover_drive [setting eco recover_margin] [setting eco recover_slew] [setting eco recover_hold]
  detailed_placement
  global_route -end_incremental
  filler_placement [setting route fill_cells]
  global_connect
  check_placement
  lassign [split [setting routing signal_layers] -] bottom top
  detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  read_extracted eco
  puts [format "eco: after drive recovery, setup %.1f ps, hold %.1f ps, %d router markers, %d slew or load misses" \
    [sta::worst_slack -max] [sta::worst_slack -min] [route_markers $build/reports/eco_drc.rpt] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# leakage recovery, where the level's settings ask for it
if {[dict exists $::settings eco leakage_margin]} {
  source flow/leakage.tcl
  recover_leakage [setting eco leakage_margin] [setting eco leakage_floor] \
    [expr {[dict exists $::settings eco leakage_registers] && [setting eco leakage_registers]}] \
    [expr {[dict exists $::settings eco leakage_lvt_margin] ? [setting eco leakage_lvt_margin] : ""}]
}

save_stage eco
