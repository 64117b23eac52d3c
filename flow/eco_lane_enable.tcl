source flow/corners.tcl
source flow/load.tcl
source flow/scan_restitch.tcl

# release 1.1's routed top, untouched until the delta's cells join it
set ::clock_tree_built 1
read_db $::env(FLOW_ECO_START)
sta::worst_slack -max
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_ECO_CELLS)
set reports $build/reports
file mkdir $reports

# registers of the release by their RTL name, without the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_\w+_$} [$inst getName] -> base]} {
    dict set registers [string map {\\ ""} $base] $inst
  }
}

proc register {base} {
  if {![dict exists $::registers $base]} {
    error "eco: no register $base in the start database"
  }
  return [dict get $::registers $base]
}

proc output_net {base} {
  set net [[[register $base] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $base drives no net"
  }
  return $net
}

# each port bit of the delta stands for a net of the release, or for a register's
# data input that the delta now drives from that register's old next state
set bindings {}
set anchors {}
set patched {}
proc bind_output {bit base} {
  dict set ::bindings $bit [output_net $base]
  dict set ::anchors $bit [register $base]
}
proc bind_next {name index base} {
  set inst [register $base]
  set input [$inst findITerm D]
  dict set ::bindings "${name}_next\[$index\]" [$input getNet]
  dict set ::anchors "${name}_next\[$index\]" $inst
  dict set ::anchors "${name}_patched\[$index\]" $inst
  dict set ::patched "${name}_patched\[$index\]" $input
}

foreach index {0 1} {
  bind_output "write_state_n\[$index\]" "u_axi.write_state_q\[$index\]"
  bind_output "read_state_n\[$index\]" "u_axi.read_state_q\[$index\]"
  bind_next bresp $index "u_axi.bresp_q\[$index\]"
  bind_next rresp $index "u_axi.rresp_q\[$index\]"
}
for {set bit 2} {$bit < 18} {incr bit} {
  bind_output "write_address_n\[$bit\]" "u_axi.write_address_q\[$bit\]"
  bind_output "read_address_n\[$bit\]" "u_axi.read_address_q\[$bit\]"
}
bind_output write_strobes_n u_axi.write_strobes_q
set tiles 8
set columns 4
for {set lane 0} {$lane < $tiles} {incr lane} {
  bind_output "write_data_n\[$lane\]" "u_axi.write_data_q\[$lane\]"
  bind_next rdata $lane "u_axi.rdata_q\[$lane\]"
  bind_next port_valid $lane "g_lane\[$lane\].u_lane.port_valid_q"
  bind_next ready $lane "g_column\[[expr {$lane % $columns}]\].u_cluster.ready_q\[[expr {$lane / $columns}]\]"
  bind_next tile_rst $lane "g_tile\[$lane\].tile_rst_n_q"
  bind_output "tile_rst_n_n\[$lane\]" "g_tile\[$lane\].tile_rst_n_q"
}

# slack of the patched registers on the release's extracted wires, for the record
proc endpoint_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    lappend slacks [format "%.1f %.1f" [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
  }
  return $slacks
}
set patched_pins {}
foreach input [dict values $patched] {
  lappend patched_pins "[string map {\\ ""} [[$input getInst] getName]]/D"
}
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $::env(FLOW_ECO_START)].spef
}
set slacks_before [endpoint_slacks $patched_pins]

# the clocks and resets are joined later, each pin to the nearest tree net or copy
set local_ports {core_clk axi_clk core_reset_n axi_reset_n}

# remember every net that gains or loses a pin, for routing again
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

# the spine's lower band, between the lower row of tiles and the SRAMs, where the
# release's global route already ran over capacity: the delta's wires keep out of it
# where they can
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq [setting floorplan tile] && [$inst getOrient] eq [setting floorplan lower_orientation]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {$master in [list [setting floorplan lane_sram] [setting floorplan table_sram]]} {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set die [$block getDieArea]
set band [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $band_bottom] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $band_top]]
puts "eco: lower band $band"
foreach layer [setting eco_lane_enable band_layers] {
  set_global_routing_region_adjustment $band -layer $layer -adjustment [setting eco_lane_enable band_adjustment]
}

remove_fillers
global_route -start_incremental

# the delta's cells: flip-flops under their RTL names as scan flip-flops, the rest
# with the stage's prefix, and the delta's own nets likewise
set prefix eco1_
set new_cells {}
set new_flops {}
# a gate that drives a register of the release sits beside it, so that the release's
# late paths into that register gain one gate and no wire; the delta's own nets,
# which start early, take the distance
set pin_anchors {}
set patched_weight 20
set anchor_weight 4
set local_pins {}
set nets {}
set scan_flop [setting scan scan_flop]
set flop_type [setting scan flop]
foreach cell $delta_cells {
  lassign $cell master name connections
  if {[regexp "^${flop_type}(.*)\$" $master -> rest]} {
    set master ${scan_flop}$rest
    set inst_name [string map {[ \\[ ] \\]} $name]
  } else {
    set inst_name $prefix[string trim $name _]
  }
  set lib_cell [$db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco: $inst_name is already in the database"
  }
  set inst [odb::dbInst_create $block $lib_cell $inst_name]
  lappend new_cells $inst
  if {[string match ${scan_flop}* $master]} {
    lappend new_flops $inst
  }
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[regexp {^net\((.*)\)$} $reference -> net_name]} {
      set net_name $prefix[string trim $net_name _]
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block $net_name]
      }
      $iterm connect [dict get $nets $net_name]
      continue
    }
    regexp {^port\((.*)\)$} $reference -> bit
    if {[lsearch -exact $local_ports [regsub {\[.*} $bit {}]] >= 0} {
      lappend local_pins [list $iterm $bit]
    } elseif {[dict exists $patched $bit]} {
      dict set pin_anchors "$inst_name/$pin" [list [dict get $anchors $bit] $patched_weight]
      # a patched next state: one new net from the delta to the register's data input
      set net_name $prefix[string map {[ _ ] {}} $bit]
      if {![dict exists $nets $net_name]} {
        set net [odb::dbNet_create $block $net_name]
        dict set nets $net_name $net
        set input [dict get $patched $bit]
        touch [$input getNet]
        $input disconnect
        $input connect $net
      }
      $iterm connect [dict get $nets $net_name]
    } elseif {[dict exists $bindings $bit]} {
      set net [dict get $bindings $bit]
      touch $net
      $iterm connect $net
      dict set pin_anchors "$inst_name/$pin" [list [dict get $anchors $bit] $anchor_weight]
    } else {
      error "eco: port bit $bit of the delta is not bound"
    }
  }
}
foreach net [dict values $nets] {
  touch $net
}
puts "eco: [llength $new_cells] cells added from the delta, [llength $new_flops] of them flip-flops, [dict size $patched] register inputs patched"

# first places: each cell at the mean of what it connects to, the registers of the
# release held where they are, repeated until the delta settles
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set mean_x 0.0
set mean_y 0.0
foreach inst [dict values $anchors] {
  lassign [center $inst] x y
  set mean_x [expr {$mean_x + $x / [dict size $anchors]}]
  set mean_y [expr {$mean_y + $y / [dict size $anchors]}]
}
set place {}
foreach inst $new_cells {
  dict set place [$inst getName] [list $mean_x $mean_y]
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[dict exists $pin_anchors $key]} {
        lassign [dict get $pin_anchors $key] anchor weight
        for {set copy 0} {$copy < $weight} {incr copy} {
          lappend points [center $anchor]
        }
      } elseif {$net ne "NULL" && [dict exists $nets [$net getName]]} {
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $is_new [$other_inst getName]]} {
            lappend points [dict get $place [$other_inst getName]]
          } else {
            lappend points [center $other_inst]
          }
        }
      }
    }
    set point [dict get $place [$inst getName]]
    if {[llength $points]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach xy $points {
        set sum_x [expr {$sum_x + [lindex $xy 0]}]
        set sum_y [expr {$sum_y + [lindex $xy 1]}]
      }
      set point [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    dict set next [$inst getName] $point
  }
  set place $next
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# legal places for the new cells alone: every cell of the release is locked meanwhile
proc hold_release {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::is_new [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc free_release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set released [$inst getName] 1
  }
}
set held [hold_release]
detailed_placement
free_release $held

# nearest net of a list to a cell, by the place of each net's driver
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "eco: net [$net getName] has no driver"
}
proc nearest {inst candidates} {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e30
  foreach {net place} $candidates {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the synchronized resets: every copy of the same polarity behind the bypass select
proc reset_copies {source} {
  set root [[[[ord::get_db_block] findInst $source] findITerm Y] getNet]
  set copies {}
  set queue [list $root 1]
  while {[llength $queue]} {
    set queue [lassign $queue net positive]
    if {$positive} {
      lappend copies $net [driver_center $net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet] $positive
      } elseif {[regexp {^INV} $name]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet] [expr {!$positive}]
      }
    }
  }
  return $copies
}
set copies [dict create \
  core_reset_n [reset_copies u_core_reset.u_bypass_select] \
  axi_reset_n [reset_copies u_axi_reset.u_bypass_select]]

# the clocks: leaves of each clock's own tree, with no clock gate between root and leaf,
# that clock scan flip-flops of the release
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![string match ${scan_flop}* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL"} {
    dict lappend leaf_flops [$clock getName] $inst
  }
}
foreach clock {core_clk axi_clk} {
  set leaves {}
  foreach net [$block getNets] {
    if {[string match "clknet_leaf_*_$clock" [$net getName]] && [dict exists $leaf_flops [$net getName]]} {
      lappend leaves $net [driver_center $net]
    }
  }
  if {![llength $leaves]} {
    error "eco: no leaf nets of $clock"
  }
  dict set copies $clock $leaves
}
foreach binding $local_pins {
  lassign $binding iterm bit
  set net [nearest [$iterm getInst] [dict get $copies $bit]]
  $iterm connect $net
  touch $net
}

# scan: each new flip-flop follows the nearest scan flip-flop of the release on its
# own leaf, so the chain keeps its clock domain and needs no lockup
set stitched 0
foreach inst [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}}}} $new_flops] {
  set leaf [[$inst findITerm CLK] getNet]
  set candidates {}
  foreach flop [dict get $leaf_flops [$leaf getName]] {
    lappend candidates $flop [center $flop]
  }
  set predecessor ""
  while {[llength $candidates]} {
    set flop [nearest $inst $candidates]
    set successors [scan_successor [[$flop findITerm QN] getNet]]
    if {[llength $successors] == 1 && [lindex $successors 0 0] in {flop lockup}} {
      set predecessor $flop
      break
    }
    set candidates [dict remove $candidates $flop]
  }
  if {$predecessor eq ""} {
    error "eco: no scan flip-flop on [$leaf getName] to follow for [$inst getName]"
  }
  set next_input [lindex $successors 0 2]
  set hop [$next_input getNet]
  touch $hop
  $next_input disconnect
  [$inst findITerm SI] connect $hop
  set output [[$inst findITerm QN] getNet]
  $next_input connect $output
  set enable [[$predecessor findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
  dict lappend leaf_flops [$leaf getName] $inst
  incr stitched
  puts "eco: [$inst getName] on [$leaf getName] after [$predecessor getName]"
}
puts "eco: $stitched flip-flops stitched into the chains"
global_connect

# cells and nets of the delta so far, and the routing of every net that changed
proc collect_new {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::is_new $name] && ![dict exists $::released $name]} {
      dict set ::is_new $name 1
      lappend ::new_cells $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
}
proc route_touched {drc} {
  set held [hold_release]
  detailed_placement
  free_release $held
  check_placement
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $::touched] nets routed again"
  global_route -end_incremental
  filler_placement [setting route fill_cells]
  global_connect
  lassign [split [setting routing signal_layers] -] bottom top
  detailed_route -output_drc $drc -bottom_routing_layer $bottom -top_routing_layer $top
  puts "eco: [route_markers $drc] router markers"
}

# first route of the delta as placed, so that the repairs see extracted wires
route_touched $reports/eco_first_drc.rpt
read_extracted eco_first
puts [format "eco: first route, setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# repairs of the touched paths only: the release's cells keep their masters, and nets
# that the delta did not touch take no buffer
remove_fillers
global_route -start_incremental
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
set touched_names [dict keys $touched]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets $touched_names]
repair_design
repair_timing -setup -setup_margin [setting eco setup_margin]
repair_hold [setting eco hold_margin]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
collect_new
puts "eco: [llength $new_cells] cells added in all"

# cells of the list file, for the records and the picture
set list [open $reports/eco_cells.txt w]
foreach inst $new_cells {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list

route_touched $reports/eco_drc.rpt
set list [open $reports/eco_nets.txt w]
puts $list "band [lrange $band 1 1] [lrange $band 3 3]"
foreach name [lsort [dict keys $touched]] {
  puts $list "net $name"
}
close $list
read_extracted eco
puts [format "eco: extracted setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set list [open $reports/eco_paths.txt w]
puts $list "# endpoint, setup and hold slack in ps before and after the ECO, on extracted wires"
foreach pin $patched_pins before $slacks_before after [endpoint_slacks $patched_pins] {
  puts $list "$pin $before $after"
}
foreach inst $new_flops {
  puts $list "[string map {\\ ""} [$inst getName]]/D - - [lindex [endpoint_slacks [list "[string map {\\ ""} [$inst getName]]/D"]] 0]"
}
close $list

save_stage eco
