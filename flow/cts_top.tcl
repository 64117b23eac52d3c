source flow/corners.tcl
source flow/load.tcl
open_stage placed

# the tree runs on M5, whose resistance is a third of the platform's clock estimate
proc clock_wires {} {
  set_wire_rc -clock -layer [setting cts clock_wire_layer]
}
clock_wires
estimate_parasitics -placement

# clock arrival inside each hardened block at both corners, as its own build measured it
set block_clocks {}
foreach path $::env(FLOW_BLOCK_CLOCKS) {
  if {![regexp {([^/]+)_(ss|ff)\.clock$} $path -> master corner]} {
    error "cts: cannot tell the block and corner of $path"
  }
  set file [open $path]
  dict set block_clocks $master $corner [dict create {*}[read $file]]
  close $file
}

# the builder would give the SRAMs and the tiles a macro tree of their own, balanced by the
# tiles' Liberty insertion delay, so their clock pins leave the nets here and are put back
# on the built register tree
set block [ord::get_db_block]
set fed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [setting cts sram_masters]} {
    set iterm [$inst findITerm [setting cts sram_pin]]
  } elseif {[dict exists $block_clocks $master]} {
    set iterm [$inst findITerm [dict get $block_clocks $master ss pin]]
  } else {
    continue
  }
  lappend fed $iterm $master [get_full_name [get_property [sta::db_to_sta_pin $iterm] clocks]]
  $iterm disconnect
}

# one tree from the clock pin in the middle of the spine edge, skew bounded so that the
# tree does not trade it for slack, edges sharp enough for the clock slew limit at every
# corner; a tree across the top has long trunks, whose routed slew needs cells along them
set options {}
if {[dict exists $::settings cts buffer_distance]} {
  lappend options -distance_between_buffers [setting cts buffer_distance]
}
clock_tree_synthesis -root_buf [setting cts root_buffer] -buf_list [setting cts buffers] \
  -max_skew [setting cts max_skew] -max_slew [setting cts max_slew] \
  -sink_clustering_size [setting cts cluster_size] {*}$options

# the builder names a leaf buffer after the clock net that it serves
set latches [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]
proc leaf_of {buffer kind} {
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    if {([$inst getName] in $::latches) != ($kind eq "latches")} {
      return 0
    }
  }
  return 1
}
proc leaves_by_distance {block clock x y} {
  set leaves {}
  foreach buffer [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$clock" [$buffer getName]] || ![leaf_of $buffer registers]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend leaves [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $buffer]
  }
  if {![llength $leaves]} {
    error "cts: no leaf of $clock"
  }
  return [lmap leaf [lsort -integer -index 0 $leaves] {lindex $leaf 1}]
}
proc clock_buffer {block master name input output x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $output connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the builder clocks the leaves of lockup latches early: each moves beside the nearest leaf
# of registers and takes its input from there, so that its latches see those registers' arrival
set moved 0
foreach buffer [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$buffer getName] -> clock] || ![leaf_of $buffer latches]} {
    continue
  }
  lassign [$buffer getLocation] x y
  set leaf [lindex [leaves_by_distance $block $clock $x $y] 0]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  $buffer setLocation {*}[$leaf getLocation]
  incr moved
}
puts "cts: $moved leaves of lockup latches moved beside leaves of registers"
set count 0

# the rest is tuned on arrivals without derates, as the blocks' own figures are taken
set ::clock_tree_built 1
unset_timing_derate
clock_wires
estimate_parasitics -placement
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "cts: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc mean_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $clock $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# how far a pin would miss its target once delay buffers make up for what comes early
proc padded_error {reached target} {
  set early [expr {$target - $reached}]
  if {$early <= 0} {
    return [expr {-$early}]
  }
  set step [setting cts balance_step]
  set pads [expr {min(round($early / $step), [setting cts feed_pads])}]
  expr {abs($early - $pads * $step)}
}

# each macro clock pin driven at the mean arrival of the top's registers less the macro's own
# mean insertion delay (none in an SRAM), by a buffer beside the pin fed from the tree net in
# reach whose arrival comes nearest; a tile's registers then sit about the top's mean
set means {}
foreach {iterm master clock} $fed {
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_arrival [all_registers -clock $clock -clock_pins] $clock ss]
  }
}
foreach {iterm master clock} $fed {
  set inst [$iterm getInst]
  set pin [sta::db_to_sta_pin $iterm]
  set insertion 0.0
  if {[dict exists $block_clocks $master]} {
    set insertion [dict get $block_clocks $master ss mean_ps]
  }
  set target [expr {[dict get $means $clock] - $insertion}]

  # the feed buffer stands just off the macro's edge at the pin
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set away [micron [setting cts feed_clearance]]
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 {set x [expr {[$box xMin] - $away}]}
    1 {set x [expr {[$box xMax] + $away}]}
    2 {set y [expr {[$box yMin] - $away}]}
    3 {set y [expr {[$box yMax] + $away}]}
  }

  set reach [micron [setting cts feed_reach]]
  set sources {}
  foreach buffer [$block getInsts] {
    if {![string match "clkbuf_*_$clock" [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > $reach} {
      continue
    }
    set output [$buffer findITerm Y]
    lappend sources [list [$output getNet] [arrival [sta::db_to_sta_pin $output] $clock ss]]
  }
  if {![llength $sources]} {
    error "cts: no net of $clock within reach of [$inst getName]"
  }

  # the delay of the feed buffer and its wires is learnt from each try
  lassign [setting cts feed_buffers] cell
  set feed [clock_buffer $block $cell clkbuf_feed_$count [lindex $sources 0 0] $iterm $x $y]
  incr count
  set delay [setting cts feed_delay]
  set best_error inf
  for {set try 0} {$try < [setting cts feed_tries] && [llength $sources]} {incr try} {
    set ranked [lsort -real -index 0 [lmap source $sources {
      set error [expr {$target - [lindex $source 1] - $delay}]
      list [expr {$error < -[setting cts feed_tolerance] ? inf : $error}] {*}$source
    }]]
    lassign [lindex $ranked 0] -> net source_arrival
    set sources [lmap source [lrange $ranked 1 end] {lrange $source 1 2}]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $net
    estimate_parasitics -placement
    set reached [arrival $pin $clock ss]
    if {[padded_error $reached $target] < $best_error} {
      set best_error [padded_error $reached $target]
      set best $net
    }
    if {$best_error <= [setting cts feed_tolerance]} {
      break
    }
    set delay [expr {$reached - $source_arrival}]
  }
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $best
  estimate_parasitics -placement

  # a pin still early by over half a step gets delay buffers ahead of the feed buffer
  set pads 0
  set reached [arrival $pin $clock ss]
  while {$reached < $target - [setting cts balance_step] / 2.0 && $pads < [setting cts feed_pads]} {
    insert_buffer -buffer_cell [setting cts balance_buffer] -load_pins [list [sta::db_to_sta_pin [$feed findITerm A]]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_pad_$count -net_name clknet_pad_$count
    incr pads
    estimate_parasitics -placement
    set reached [arrival $pin $clock ss]
  }
  set best_error [expr {abs($reached - $target)}]

  # the buffer's size trims what is left
  set best_cell $cell
  foreach cell [lrange [setting cts feed_buffers] 1 end] {
    if {$best_error <= [setting cts feed_tolerance]} {
      break
    }
    $feed swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set reached [arrival $pin $clock ss]
    if {abs($reached - $target) < $best_error} {
      set best_error [expr {abs($reached - $target)}]
      set best_cell $cell
    }
  }
  $feed swapMaster [[ord::get_db] findMaster $best_cell]
  estimate_parasitics -placement

  set line [format "cts: %s clock pin on %s and %d delay buffers from %s, target %.1f ps at ss;" \
    [$inst getName] $best_cell $pads [$best getName] $target]
  foreach corner {ss ff} {
    set reached [arrival $pin $clock $corner]
    if {[dict exists $block_clocks $master]} {
      set report [dict get $block_clocks $master $corner]
      append line [format " %s pin %.1f registers %.1f to %.1f;" $corner $reached \
        [expr {$reached + [dict get $report min_ps]}] [expr {$reached + [dict get $report max_ps]}]]
    } else {
      append line [format " %s pin %.1f;" $corner $reached]
    }
  }
  puts [string trimright $line ";"]
}

# core_clk and axi_clk are balanced as one group: the AXI root gets buffers at the pin
# until its registers at the crossings meet the core registers there, on the mean of both corners
proc crossing_cells {from to} {
  set cells {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      lappend cells {*}[lmap cell [get_cells -quiet -of_objects $point] {get_full_name $cell}]
    }
  }
  return $cells
}
proc crossing_offset {reference clock corner} {
  set pins [dict create $reference {} $clock {}]
  foreach name [lsort -unique [concat [crossing_cells $reference $clock] [crossing_cells $clock $reference]]] {
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
        continue
      }
      set clocks [lmap found [get_property $pin clocks] {get_full_name $found}]
      if {[llength $clocks] == 1 && [dict exists $pins $clocks]} {
        dict lappend pins $clocks $pin
      }
    }
  }
  expr {[mean_arrival [dict get $pins $reference] $reference $corner] - [mean_arrival [dict get $pins $clock] $clock $corner]}
}
lassign [setting cts balanced_clocks] reference
foreach clock [lrange [setting cts balanced_clocks] 1 end] {
  set port [[$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
  set root [[lindex [$port getITerms] 0] getInst]
  lassign [$root getLocation] x y
  set buffers 0
  set offset [expr {([crossing_offset $reference $clock ss] + [crossing_offset $reference $clock ff]) / 2}]
  while {$offset > [setting cts balance_step] / 2.0 && $buffers < [setting cts balance_buffers]} {
    insert_buffer -buffer_cell [setting cts balance_buffer] -net [$port getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_balance_$clock -net_name clknet_balance_$clock
    incr buffers
    estimate_parasitics -placement
    set offset [expr {([crossing_offset $reference $clock ss] + [crossing_offset $reference $clock ff]) / 2}]
  }
  puts [format "cts: %s after %d buffers at its root, %s leads it at the crossing registers by %.1f ps at ss, %.1f ps at ff" \
    $clock $buffers $reference [crossing_offset $reference $clock ss] [crossing_offset $reference $clock ff]]
}

# port budgets now count from the mean arrival of the built tree, so the constraints are read again
read_constraints
clock_wires
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# setup at the slow corner, then hold at the fast one with a margin for the routed wires
repair_timing -setup -setup_margin [setting cts setup_margin]
repair_timing -hold -hold_margin [setting cts hold_margin]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

save_stage cts
