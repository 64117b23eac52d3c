source flow/load.tcl
open_stage global

# chains by location: the core is cut into one vertical stripe per segment, each holding the same
# number of flops; a chain climbs the left half of its stripe and comes back down the right half,
# so that it starts and ends near the scan pins on the south edge
set block [ord::get_db_block]
set scan_flop [setting scan scan_flop]
set segments [setting scan segments]

set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match ${scan_flop}* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
puts "stitch: $count flops in $segments chains"

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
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

# stripes in the order of the scan input pins along the edge
set inputs {}
for {set segment 0} {$segment < $segments} {incr segment} {
  set name "[setting scan input_port]\[$segment\]"
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  lappend inputs [list $segment [[$pin getBBox] xMin]]
}
set inputs [lsort -integer -index 1 $inputs]

set first 0
foreach entry $inputs stripe [lsearch -all $inputs *] {
  set segment [lindex $entry 0]
  set last [expr {($stripe + 1) * $count / $segments}]
  set members [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set middle [lindex $members [expr {[llength $members] / 2}] 1]
  set up {}
  set down {}
  foreach flop $members {
    if {[lindex $flop 1] < $middle} {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  set chain [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]

  set previous [port_net "[setting scan input_port]\[$segment\]"]
  foreach flop $chain {
    set inst [lindex $flop 0]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }
  drive_port "[setting scan output_port]\[$segment\]" $previous
  puts "stitch: chain $segment holds [llength $chain] flops"
}

save_stage stitch
