source flow/corners.tcl
source flow/load.tcl

# the released top as routed, with its extracted wires
set ::clock_tree_built 1
read_db $::env(FLOW_ECO_START)
sta::worst_slack -max
read_constraints
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $::env(FLOW_ECO_START)].spef
}
set block [ord::get_db_block]
set reports $build/reports

# the plan: spare gates with the nets they join, and the register inputs they take over
source $::env(FLOW_ECO_PLAN)

set endpoints {}
foreach rewire $eco_rewired {
  lappend endpoints "[lindex $rewire 0]/[lindex $rewire 1]"
}
proc endpoint_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    lappend slacks [format "%.1f %.1f" [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
  }
  return $slacks
}
set slacks_before [endpoint_slacks $endpoints]

# spare cells by kind, from the names that the spare stage gave them
set masters {
  NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R INV INVx1_ASAP7_75t_R
  AOI22 AOI22x1_ASAP7_75t_R OAI22 OAI22x1_ASAP7_75t_R XOR2 XOR2x1_ASAP7_75t_R
  BUF BUFx24_ASAP7_75t_R HB1 HB1xp67_ASAP7_75t_R HB4 HB4xp67_ASAP7_75t_R
}
set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets that gain or lose a pin are routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# each gate goes to the nearest free spare of its kind, measured from the cells that drive
# its inputs and the placed gates that read it, or from the cell it feeds where it lies
# on a register's input path
set used {}
set placed {}
foreach gate $eco_gates {
  lassign $gate name kind inputs output_pin output_net near
  set points {}
  if {$near ne ""} {
    lappend points [centre [$block findInst $near]]
  } else {
    foreach {pin net_name} $inputs {
      if {[dict exists $placed $net_name]} {
        lappend points [centre [dict get $placed $net_name]]
        continue
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: net $net_name of $name is not in the released top"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
    foreach other $eco_gates {
      if {[dict exists $placed [lindex $other 4]] && $output_net in [lindex $other 2]} {
        lappend points [centre [dict get $placed [lindex $other 4]]]
      }
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }

  set master [dict get $masters $kind]
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $master left for $name"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set placed $output_net $best
  lappend used [list $best $name]
  puts [format "eco: %s on %s, %.1f um from its nets' cells" $name [$best getName] [ord::dbu_to_microns [expr {round($best_distance)}]]]

  # a spare and its group's tie net are dont_touch, which the database holds against
  # any change of their pins
  $best setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
  set iterm [$best findITerm $output_pin]
  set net [find_net $output_net]
  $iterm connect $net
  touch $net
  $best setDoNotTouch 1
}

foreach rewire $eco_rewired {
  lassign $rewire register pin net_name
  set inst [$block findInst $register]
  if {[$inst isDoNotTouch]} {
    error "eco: $register is dont_touch"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# the table of used spares: every signal pin with its net
set table [open $build/used_spares.txt w]
puts $table "# written by flow/eco2.tcl: spare pins that the ECO connects, instance pin net"
foreach entry $used {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $table "[$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $table

# only the touched nets are routed again; no cell is placed, sized or buffered
global_route -start_incremental
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split [setting routing signal_layers] -] bottom top
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
set markers [route_markers $reports/eco_drc.rpt]

set list [open $reports/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list

read_extracted eco
set list [open $reports/eco2_paths.txt w]
puts $list "# endpoint, setup and hold slack in ps before and after the ECO, on extracted wires"
foreach pin $endpoints before $slacks_before after [endpoint_slacks $endpoints] {
  puts $list "$pin $before $after"
  puts "eco: $pin setup and hold before $before, after $after"
}
close $list
foreach corner {ss ff} {
  report_checks -scene $corner -path_delay max -to $endpoints -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $reports/eco2_setup_$corner.rpt
  report_checks -scene $corner -path_delay min -to $endpoints -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $reports/eco2_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco2_electrical.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: %d spare gates used, %d nets routed again, %d router markers; setup %.1f ps, hold %.1f ps, %d slew or load misses" \
  [llength $used] [dict size $touched] $markers $setup $hold $electrical]

# a miss is mended with more spares in the plan, never by a repair here
if {$markers || $electrical || $setup < 0 || $hold < 0} {
  error "eco: the routed ECO misses"
}
save_stage eco
