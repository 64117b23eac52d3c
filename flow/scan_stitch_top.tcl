source flow/load.tcl
open_stage global

# channel k: scan_in[k], top piece k out along the spine, segment k mod 9 of tile k div 9 above the
# spine and of tile k div 9 + 4 below it, piece k back to the west edge, scan_out[k]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_flop [setting scan scan_flop]
set channels [setting scan segments]
set tile_segments [setting scan tile_segments]
set columns [expr {$channels / $tile_segments}]
set lockup_master [$db findMaster [setting scan lockup]]
if {$lockup_master eq "NULL"} {
  error "stitch: no lockup cell [setting scan lockup]"
}
set excluded [setting scan exclude]
set input_port [setting scan input_port]
set output_port [setting scan output_port]

# the port that a clock net comes from, through clock gates, buffers and inverters
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set input "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      error "stitch: cannot trace the clock through [$driver getName]"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop}* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[regexp -- $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_root [[$inst findITerm CLK] getNet]]]
}
puts "stitch: [llength $flops] top flops in $channels chains"

proc tile_pin {tile pin} {
  set iterm [$tile findITerm $pin]
  if {$iterm eq "NULL"} {
    error "stitch: [$tile getName] has no pin $pin"
  }
  return $iterm
}

# the tiles are the blocks with scan pins, numbered as in their names
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "$input_port\[0\]"] ne "NULL"} {
    regexp {(\d+)} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 2 * $columns} {
  error "stitch: [dict size $tiles] tiles with scan pins, not [expr {2 * $columns}]"
}
set core_clock [clock_root [[tile_pin [dict get $tiles 0] clk] getNet]]

proc pin_point {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {flop point} {
  expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}
}

# every chain starts and ends on a core flop beside its own west-edge pins
set pins {}
for {set channel 0} {$channel < $channels} {incr channel} {
  lappend pins [list $channel head [pin_point "$input_port\[$channel\]"]]
  lappend pins [list $channel tail [pin_point "$output_port\[$channel\]"]]
}
set centre [list 0 0]
foreach pin $pins {
  lset centre 0 [expr {[lindex $centre 0] + [lindex $pin 2 0] / [llength $pins]}]
  lset centre 1 [expr {[lindex $centre 1] + [lindex $pin 2 1] / [llength $pins]}]
}
set near {}
foreach flop $flops {
  if {[lindex $flop 3] eq $core_clock} {
    lappend near [list [distance $flop $centre] $flop]
  }
}
set near [lrange [lsort -integer -index 0 $near] 0 [expr {2 * [llength $pins] - 1}]]
set ends {}
set taken {}
foreach pin [lsort -integer -index {2 1} $pins] {
  set best ""
  foreach candidate $near {
    set flop [lindex $candidate 1]
    if {[dict exists $taken [lindex $flop 0]]} {
      continue
    }
    if {$best eq "" || [distance $flop [lindex $pin 2]] < [distance $best [lindex $pin 2]]} {
      set best $flop
    }
  }
  dict set taken [lindex $best 0] 1
  dict set ends [lindex $pin 0] [lindex $pin 1] $best
}

# the rest in stripes along the spine, equal in count; the stripes of a column's chains go to its
# segments in the order of the segments' pins along the upper tile's edge
set rest {}
foreach flop $flops {
  if {![dict exists $taken [lindex $flop 0]]} {
    lappend rest $flop
  }
}
set rest [lsort -integer -index 1 $rest]

set channel_of_stripe {}
for {set column 0} {$column < $columns} {incr column} {
  set order {}
  for {set segment 0} {$segment < $tile_segments} {incr segment} {
    set box [[tile_pin [dict get $tiles $column] "$input_port\[$segment\]"] getBBox]
    lappend order [list $segment [$box xMin]]
  }
  foreach entry [lsort -integer -index 1 $order] {
    lappend channel_of_stripe [expr {$column * $tile_segments + [lindex $entry 0]}]
  }
}

# stripe order: out on its west half toward the upper tile, with the AXI flops last so that one
# latch serves both the clock join and the tile join, back on its east half from the lower tile
set count [llength $rest]
set chains {}
for {set stripe 0} {$stripe < $channels} {incr stripe} {
  set channel [lindex $channel_of_stripe $stripe]
  set members [lrange $rest [expr {$stripe * $count / $channels}] [expr {($stripe + 1) * $count / $channels - 1}]]
  set middle [lindex $members [expr {[llength $members] / 2}] 1]
  set out {}
  set axi {}
  set back {}
  foreach flop $members {
    if {[lindex $flop 3] ne $core_clock} {
      lappend axi $flop
    } elseif {[lindex $flop 1] < $middle} {
      lappend out $flop
    } else {
      lappend back $flop
    }
  }
  set column [expr {$channel / $tile_segments}]
  set segment [expr {$channel % $tile_segments}]
  set chain [list [dict get $ends $channel head]]
  lappend chain {*}[lsort -integer -index 2 $out] {*}[lsort -integer -index 2 $axi]
  lappend chain [list tile [dict get $tiles $column] $segment $core_clock]
  lappend chain [list tile [dict get $tiles [expr {$column + $columns}]] $segment $core_clock]
  lappend chain {*}[lsort -integer -index 2 $back] [dict get $ends $channel tail]
  dict set chains $channel $chain
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the scan output leaves the constant that synthesis tied it to, and the cells that only served it go
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set next "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
      if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] > 1} {
        break
      }
    }
  }
  $bterm connect $net
}

# a latch open while its clock is low holds the last bit of a segment for half a cycle, so that
# the next segment's clock may come late; it stands beside the segment's end, off the tile's edge
set clearance [micron [setting scan lockup_clearance]]
set lockups 0
proc lockup {channel source net} {
  set name "scan_lockup_${channel}_$::lockups"
  incr ::lockups
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$::block findBTerm [lindex $source end]] getNet]
  if {[lindex $source 0] eq "tile"} {
    set tile [lindex $source 1]
    set pin [[tile_pin $tile "$::output_port\[[lindex $source 2]\]"] getBBox]
    set box [$tile getBBox]
    set x [$pin xMin]
    if {[$pin yCenter] < [$box yCenter]} {
      set y [expr {[$box yMin] - $::clearance - [$::lockup_master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $::clearance}]
    }
  } else {
    set x [lindex $source 1]
    set y [lindex $source 2]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

dict for {channel chain} $chains {
  set net [[$block findBTerm "$input_port\[$channel\]"] getNet]
  if {$net eq "NULL"} {
    error "stitch: $input_port\[$channel\] has no net"
  }
  set previous ""
  set length 0
  foreach element $chain {
    if {$previous ne "" && ([lindex $previous 0] eq "tile" || [lindex $element 0] eq "tile" \
        || [lindex $previous end] ne [lindex $element end])} {
      set net [lockup $channel $previous $net]
    }
    if {[lindex $element 0] eq "tile"} {
      lassign $element - tile segment
      set input [tile_pin $tile "$input_port\[$segment\]"]
      $input disconnect
      $input connect $net
      set net [output_net $tile "$output_port\[$segment\]"]
    } else {
      set inst [lindex $element 0]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set net [output_net $inst QN]
      incr length
    }
    set previous $element
  }
  drive_port "$output_port\[$channel\]" $net
  puts "stitch: chain $channel holds $length top flops"
}
puts "stitch: $lockups lockup latches"

# the latches join the supplies by the grid's rules
global_connect

save_stage stitch
