source flow/load.tcl
open_stage legal

# long nets keep to the layers that their estimate assumed
if {[dict exists $::settings place route_layers]} {
  set longest [micron [setting place long_net]]
  set long_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $longest} {
      lappend long_nets [$net getName]
    }
  }
  puts "repair: [llength $long_nets] nets held to [setting place route_layers]"
  set_net_routing -layers [setting place route_layers] [get_nets $long_nets]
}

# setup at the slow corner on placement wires, then legal sites again
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting place setup_margin]
detailed_placement
check_placement

save_stage placed
write_def $build/placed.def
write_verilog $build/placed.v
