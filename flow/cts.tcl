source flow/corners.tcl
source flow/load.tcl
open_stage placed

# the tree runs on M5, whose resistance is a third of the platform's clock estimate
proc clock_wires {} {
  set_wire_rc -clock -layer [setting cts clock_wire_layer]
}
clock_wires
estimate_parasitics -placement

# the builder would give the SRAMs a macro tree of their own, clocked well before the
# registers that they talk to, so their clock pins leave the net here and are hung on the
# register tree after it
set hung {}
if {[dict exists $::settings cts hung_masters]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [setting cts hung_masters]} {
      continue
    }
    set iterm [$inst findITerm [setting cts hung_pin]]
    lappend hung $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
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

# each SRAM on a buffer of its own, fed from the net ahead of the nearest leaf buffer of its
# clock that clocks registers alone, so that the SRAM sees the arrival of those registers
# without loading the leaf; the builder names a leaf buffer after the clock net that it serves
set block [ord::get_db_block]
proc leaf_of_registers {buffer} {
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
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
set count 0
foreach {iterm clock} $hung {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach buffer [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$clock" [$buffer getName]] || ![leaf_of_registers $buffer]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $clock for [[$iterm getInst] getName]"
  }
  lassign [$best getLocation] buffer_x buffer_y
  clock_buffer $block [setting cts hung_buffer] clkbuf_sram_$count [[$best findITerm A] getNet] $iterm $buffer_x $buffer_y
  incr count
  puts "cts: [[$iterm getInst] getName] beside [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# the builder balances the hardened blocks by their views' insertion delay, and an SRAM fed
# ahead of a high leaf can come early: buffers ahead of a clock pin that is still early
# bring the registers behind it to the mean arrival of the top's registers at the slow corner
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late
  expr {($early + $late) / 2}
}
if {[dict exists $::settings cts delayed_masters]} {
  set ::clock_tree_built 1
  clock_wires
  estimate_parasitics -placement
  set clock [setting cts delayed_clock]
  set mean [mean_clock_arrival $clock ss]
  foreach inst [$block getInsts] {
    set kind [lsearch [setting cts delayed_masters] [[$inst getMaster] getName]]
    if {$kind < 0} {
      continue
    }
    set target [expr {$mean - [lindex [setting cts delayed_insertions] $kind]}]
    set iterm [$inst findITerm [setting cts delayed_pin]]
    set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/[setting cts delayed_pin]"]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set away [micron [setting cts delay_clearance]]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $away : [$box yMax] + $away}]
    set buffers 0
    while {[arrival $pin $clock ss] < $target - [setting cts delay_step] / 2 && $buffers < [setting cts delay_buffers]} {
      clock_buffer $block [setting cts delay_buffer] clkbuf_block_$count [$iterm getNet] $iterm $x $y
      incr count
      incr buffers
      estimate_parasitics -placement
    }
    puts [format "cts: %s clock pin at %.1f ps after %d buffers, target %.1f ps" [$inst getName] [arrival $pin $clock ss] $buffers $target]
  }
}

# port budgets now count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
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
