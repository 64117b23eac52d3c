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
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [setting cts sram_masters]} {
    set iterm [$inst findITerm [setting cts sram_pin]]
  } elseif {[dict exists $block_clocks $master]} {
    set iterm [$inst findITerm [dict get $block_clocks $master ss pin]]
  } else {
    continue
  }
  set clock [get_full_name [get_property [sta::db_to_sta_pin $iterm] clocks]]
  if {[dict exists $block_clocks $master]} {
    lappend tiles $iterm $master $clock
  } else {
    lappend fed $iterm $master $clock
  }
  $iterm disconnect
}

# one tree from the clock pin in the middle of the spine edge, skew bounded so that the
# tree does not trade it for slack, edges sharp enough for the clock slew limit at every
# corner; a tree across the top has long trunks, whose routed slew needs cells along them.
# Clock gates are copied beside their register groups, so that gated branches need no deep
# tree of their own
# only a gate whose registers spread wide is worth copies, since every copy is clocked each
# cycle: the copies of all gates took 1.45 mW of clock power at the top in sign-off
set kept 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < [micron [setting cts copy_spread]]} {
    $gate setDoNotTouch 1
    incr kept
  }
}
puts "cts: $kept clock gates with their registers within [setting cts copy_spread] um kept from copies"
set options {}
if {[dict exists $::settings cts buffer_distance]} {
  lappend options -distance_between_buffers [setting cts buffer_distance]
}
clock_tree_synthesis -root_buf [setting cts root_buffer] -buf_list [setting cts buffers] \
  -max_skew [setting cts max_skew] -max_slew [setting cts max_slew] \
  -sink_clustering_size [setting cts cluster_size] -clone_clock_gates -apply_ndr [setting cts ndr] {*}$options

# the gates may be sized by repair again
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate setDoNotTouch 0
  }
}

# leaves far from their clock gate: the builder hangs them straight on the gate's output,
# and a tag FIFO entry's leaf 40 um from its gate missed the clock slew limit; the far
# leaves of a gate move to a repeater halfway out
set repeated 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  lassign [$output getAvgXY] found gate_x gate_y
  set far {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [micron [setting cts gate_reach]]} {
      lappend far $load $x $y
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach {load x y} $far {
    incr sum_x $x
    incr sum_y $y
  }
  set count_far [expr {[llength $far] / 3}]
  set x [expr {($gate_x + $sum_x / $count_far) / 2}]
  set y [expr {($gate_y + $sum_y / $count_far) / 2}]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster [setting cts gate_repeater]] clkbuf_gate_$repeated]
  set net [odb::dbNet_create $block clkbuf_gate_${repeated}_net]
  $net setSigType CLOCK
  [$repeater findITerm A] connect [$output getNet]
  [$repeater findITerm Y] connect $net
  foreach {load x_load y_load} $far {
    $load disconnect
    $load connect $net
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  incr repeated
}
puts "cts: $repeated clock gates got a repeater for their far leaves"

# the builder sizes a leaf for registers, and leaves that feed a dozen clock gates or their
# copies gave the gates 65 to 75 ps of slew at SS once routed: those leaves are sized up
set sized 0
set strong [[ord::get_db] findMaster [setting cts gate_feed_buffer]]
set fed_nets {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set net [[$gate findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set fed_nets [$net getName] $net
    }
  }
}
dict for {name net} $fed_nets {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  if {[string match BUF* [[$driver getMaster] getName]] && [$driver getMaster] ne $strong} {
    $driver swapMaster $strong
    incr sized
  }
}
puts "cts: $sized tree cells that feed clock gates sized up to [setting cts gate_feed_buffer]"

# a clock gate that drives tree cells rather than registers is sized up too: a copied
# ICGx1 gave its two leaf cells 64 ps of slew at SS, and an ICGx2 its far leaf 62 ps
set sized 0
regexp {^ICGx(\d+)$} [setting cts gate_size] -> gate_drive
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {![regexp {^ICGx(\d+)(_ASAP7_75t_\w+)$} $master -> drive flavour] || $drive >= $gate_drive} {
    continue
  }
  set drives_tree 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      set drives_tree 1
    }
  }
  if {$drives_tree} {
    $gate swapMaster [[ord::get_db] findMaster [setting cts gate_size]$flavour]
    incr sized
  }
}
puts "cts: $sized clock gates that drive tree cells sized up to [setting cts gate_size]"

# the builder names a leaf buffer after the clock net that it serves
set latches [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]
proc leaf_of {buffer kind {output Y}} {
  foreach load [[[$buffer findITerm $output] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {^(ICG|BUF|INV)} [[$inst getMaster] getName]]} {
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

# leaves that the builder left well ahead of the register mean get delay buffers at their
# input, one balance step at a time; the routed tree kept the same leaves early. Leaves of
# lockup latches are left as they are: a latch closes half a cycle after its chain's last
# register, and at 888 ps a padded one was the latest clock pin (435 ps) and left its
# half-cycle path into a tile's scan input 1.9 ps
set clock [lindex [setting cts balanced_clocks] 0]
set mean [mean_arrival [all_registers -clock $clock -clock_pins] $clock ss]
set padded 0
set pads 0
# a clock gate that drives registers itself is a leaf too, padded at its clock input
foreach buffer [$block getInsts] {
  if {[string match clkbuf_leaf_* [$buffer getName]]} {
    lassign {A Y} input output
  } elseif {[string match ICG* [[$buffer getMaster] getName]]} {
    lassign {CLK GCLK} input output
  } else {
    continue
  }
  if {![leaf_of $buffer registers $output]} {
    continue
  }
  set pins {}
  foreach load [[[$buffer findITerm $output] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins [sta::db_to_sta_pin $load]
    }
  }
  if {![llength $pins] || [get_full_name [get_property [lindex $pins 0] clocks]] ne $clock} {
    continue
  }
  lassign [$buffer getLocation] x y
  set count 0
  while {[mean_arrival $pins $clock ss] < $mean - [setting cts leaf_early] && $count < [setting cts leaf_pads]} {
    insert_buffer -buffer_cell [setting cts balance_buffer] -load_pins [list [sta::db_to_sta_pin [$buffer findITerm $input]]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_leaf_pad_$pads -net_name clknet_leaf_pad_$pads
    incr count
    incr pads
    estimate_parasitics -placement
  }
  if {$count} {
    incr padded
  }
}
puts [format "cts: %d leaves of %s more than %s ps before the mean of %.1f ps got %d delay buffers" \
  $padded $clock [setting cts leaf_early] $mean $pads]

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
  if {$master in [setting cts sram_masters]} {
    set target [expr {$target - [setting cts sram_lead]}]
  }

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

# the tiles' clock pins hang on a trunk of their own: from the clock pin down the channel
# between the middle tiles and along the spine above the SRAMs, with a stage at each tile
# column and a feed buffer beside each pin. Delay buffers ahead of the feeds then bring
# every tile's registers, at the pin's arrival plus the tile's own mean insertion, to the
# mean arrival of the top's registers; when the farthest tile cannot come that early, the
# register tree is delayed at its root instead.
create_ndr -name clock_trunk -width *2 -spacing *2
proc trunk_buffer {block name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [setting cts trunk_buffer]] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net ${name}_net
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}
if {[llength $tiles]} {
  lassign $tiles -> master clock
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  set port_net [$port getNet]
  set register_root ""
  foreach load [$port_net getITerms] {
    if {[$load isInputSignal]} {
      set register_root $load
    }
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  # the spine lies between the rows of tiles; the trunk runs in the band above the SRAMs
  set spine_top inf
  set spine_bottom 0
  set die_top [[$block getDieArea] yMax]
  foreach {iterm master clock} $tiles {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
      set top_of_tiles [$box yMax]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
  set clearance [micron [setting cts feed_clearance]]
  set step [micron [setting cts trunk_step]]
  set trunk_y [expr {$spine_top - 2 * $clearance}]

  # down the channel from the clock pin to the spine
  set net $port_net
  set stage 0
  set y [expr {$top_of_tiles - $clearance}]
  while {$y > $trunk_y} {
    set net [trunk_buffer $block clkbuf_trunk_$stage $net $port_x $y]
    incr stage
    set y [expr {max($trunk_y, $y - $step)}]
  }
  set above $net
  set middle [trunk_buffer $block clkbuf_trunk_$stage $net $port_x $trunk_y]
  incr stage

  # the register tree hangs on the trunk in the channel, just above the spine, so that paths
  # between tiles and the top's registers share the trunk down the channel and its derate is
  # credited. Hung on the spine's middle stage, its root's wire up the channel loaded the
  # stage that feeds both spine branches, and the far branch's buffer saw 62 ps of clock slew
  $register_root disconnect
  $register_root connect $above

  # along the spine to each side, a stage at each tile column and between columns far apart
  set columns [lsort -integer -unique [lmap {iterm master clock} $tiles {
    lassign [$iterm getAvgXY] found x y
    expr {round($x)}
  }]]
  set column_nets {}
  foreach side {west east} {
    set net $middle
    set x $port_x
    set wanted {}
    foreach column $columns {
      if {($side eq "west") == ($column < $port_x)} {
        lappend wanted $column
      }
    }
    if {$side eq "west"} {
      set wanted [lreverse $wanted]
    }
    foreach column $wanted {
      while {abs($column - $x) > $step} {
        set x [expr {$side eq "west" ? $x - $step : $x + $step}]
        set net [trunk_buffer $block clkbuf_trunk_$stage $net $x $trunk_y]
        incr stage
      }
      set x $column
      set net [trunk_buffer $block clkbuf_trunk_$stage $net $x $trunk_y]
      incr stage
      dict set column_nets $column $net
    }
  }

  # a feed buffer beside each pin, in the spine
  set feeds {}
  foreach {iterm master clock} $tiles {
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y > $trunk_y ? $y - $clearance : $y + $clearance}]
    set feed [clock_buffer $block [lindex [setting cts feed_buffers] 0] clkbuf_feed_$count \
      [dict get $column_nets [expr {round([lindex [$iterm getAvgXY] 1])}]] $iterm $x $y]
    incr count
    lappend feeds $feed $iterm $master $clock
  }
  estimate_parasitics -placement

  # the farthest pin sets how early the tiles can be clocked
  set latest 0.0
  foreach {feed iterm master clock} $feeds {
    set latest [expr {max($latest, [arrival [sta::db_to_sta_pin $iterm] $clock ss])}]
  }
  set insertion [dict get $block_clocks $master ss mean_ps]
  set mean [mean_arrival [all_registers -clock $clock -clock_pins] $clock ss]
  set delays 0
  while {$latest + $insertion + [setting cts trunk_allowance] > $mean + [setting cts balance_step] / 2.0 \
      && $delays < [setting cts root_delays]} {
    lassign [$register_root getAvgXY] found x y
    insert_buffer -buffer_cell [setting cts balance_buffer] -load_pins [list [sta::db_to_sta_pin $register_root]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_root_delay_$delays -net_name clknet_root_delay_$delays
    set register_root [[[[$register_root getNet] getFirstOutput] getInst] findITerm A]
    incr delays
    estimate_parasitics -placement
    set mean [mean_arrival [all_registers -clock $clock -clock_pins] $clock ss]
  }
  set target [expr {$mean - $insertion - [setting cts trunk_allowance]}]
  puts [format "cts: tile trunk of %d stages; farthest tile pin %.1f ps, register tree after %d delay buffers at its root, mean %.1f ps; tile pins aim at %.1f ps at ss" \
    $stage $latest $delays $mean $target]

  # delay buffers ahead of each feed, then the feed's size, bring each pin to the target
  foreach {feed iterm master clock} $feeds {
    set pin [sta::db_to_sta_pin $iterm]
    lassign [$feed getLocation] x y
    set pads 0
    set reached [arrival $pin $clock ss]
    while {$reached < $target - [setting cts balance_step] / 2.0 && $pads < [setting cts tile_pads]} {
      insert_buffer -buffer_cell [setting cts balance_buffer] -load_pins [list [sta::db_to_sta_pin [$feed findITerm A]]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_pad_$count -net_name clknet_pad_$count
      incr count
      incr pads
      estimate_parasitics -placement
      set reached [arrival $pin $clock ss]
    }
    set best_cell [[$feed getMaster] getName]
    set best_error [expr {abs($reached - $target)}]
    foreach cell [lrange [setting cts feed_buffers] 1 end] {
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
    set line [format "cts: %s clock pin on %s and %d delay buffers, target %.1f ps at ss;" \
      [[$iterm getInst] getName] $best_cell $pads $target]
    foreach corner {ss ff} {
      set reached [arrival $pin $clock $corner]
      set report [dict get $block_clocks $master $corner]
      append line [format " %s pin %.1f registers %.1f to %.1f;" $corner $reached \
        [expr {$reached + [dict get $report min_ps]}] [expr {$reached + [dict get $report max_ps]}]]
    }
    puts [string trimright $line ";"]
  }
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

source flow/scan_restitch.tcl
restitch_scan_by_leaf

# port budgets now count from the mean arrival of the built tree, so the constraints are read again
read_constraints
clock_wires
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# setup at the slow corner, then hold at the fast one with a margin for the routed wires
repair_timing -setup -setup_margin [setting cts setup_margin]
repair_hold [setting cts hold_margin]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

save_stage cts
