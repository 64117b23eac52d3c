# chains ordered again once the clock tree stands: each run of flops between two ports,
# lockups or tiles keeps its members, its first and its last flop, and takes its flops
# leaf by leaf, so that most shift paths start and end on one clock net and need no
# hold buffer; the leaves follow the run's path along the placement, and inside a leaf
# each flop is followed by the nearest one left

proc scan_input {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    return ""
  }
  set name [$master getName]
  if {[string match "[setting scan scan_flop]*" $name]} {
    return SI
  }
  if {[dict exists $::settings scan lockup] && [string match "[regsub {x\d+_.*} [setting scan lockup] {}]*" $name]} {
    return D
  }
  return ""
}

# the next element of a chain on a net: a scan flop's SI, a lockup's D, a tile's scan input
# or the scan output port, through the buffers and inverters that repair put on the way
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$inst isBlock] || [[$inst getMaster] isBlock]} {
      if {[string match "[setting scan input_port]*" $pin]} {
        lappend found [list tile $inst $iterm]
      }
      continue
    }
    set input [scan_input $inst]
    if {$input ne "" && $pin eq $input} {
      lappend found [list [expr {$input eq "SI" ? "flop" : "lockup"}] $inst $iterm]
      continue
    }
    set function [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $function] && $pin eq "A"} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {[llength $next]} {
        lappend found {*}$next
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "[setting scan output_port]*" [$bterm getName]]} {
      lappend found [list port $bterm $bterm]
    }
  }
  return $found
}

proc scan_output_net {element} {
  lassign $element kind inst
  switch $kind {
    flop {return [[$inst findITerm QN] getNet]}
    lockup {return [[$inst findITerm Q] getNet]}
    tile {
      set pin [string map [list [setting scan input_port] [setting scan output_port]] [[[lindex $element 2] getMTerm] getName]]
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "scan: no output for a $kind"
}

proc clock_net_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc restitch_scan_by_leaf {} {
  set block [ord::get_db_block]
  set chains 0
  set runs 0
  set hops 0
  set shared 0
  set shared_before 0
  set stale {}
  foreach bterm [$block getBTerms] {
    if {![string match "[setting scan input_port]*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    # trace the chain
    set chain {}
    set net [$bterm getNet]
    while 1 {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        error "scan: [llength $next] successors on [$net getName] in the chain from [$bterm getName]"
      }
      set element [lindex $next 0]
      if {[lindex $element 0] eq "port"} {
        break
      }
      lappend chain $element
      set net [scan_output_net $element]
    }
    incr chains

    # runs of flops between other elements
    set run {}
    foreach element [concat $chain [list {end}]] {
      if {[lindex $element 0] eq "flop"} {
        lappend run $element
        continue
      }
      if {[llength $run] > 3} {
        incr runs
        set order [order_run_by_leaf $run]
        for {set index 1} {$index < [llength $run]} {incr index} {
          set before [clock_net_of [lindex $run $index 1]]
          if {$before eq [clock_net_of [lindex $run [expr {$index - 1}] 1]]} {
            incr shared_before
          }
        }
        # the first flop keeps its input; each other takes the output of the one before it
        set previous [lindex $order 0 1]
        foreach element [lrange $order 1 end] {
          set inst [lindex $element 1]
          set input [$inst findITerm SI]
          set old [$input getNet]
          $input disconnect
          $input connect [[$previous findITerm QN] getNet]
          lappend stale $old
          incr hops
          if {[clock_net_of $inst] eq [clock_net_of $previous]} {
            incr shared
          }
          set previous $inst
        }
      }
      set run {}
    }
  }

  # buffers that served only a shift path of the old order
  set removed 0
  while {[llength $stale]} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend stale $input
    incr removed
  }
  puts "scan: $chains chains, $runs runs ordered again by clock leaf; $shared of $hops shift paths inside a leaf, against $shared_before before; $removed buffers of the old order removed"
}

proc order_run_by_leaf {run} {
  set first [lindex $run 0]
  set last [lindex $run end]
  set first_leaf [clock_net_of [lindex $first 1]]
  set last_leaf [clock_net_of [lindex $last 1]]

  # leaves in the order of their place along the run
  set groups [dict create]
  set index 0
  foreach element [lrange $run 1 end-1] {
    incr index
    dict lappend groups [clock_net_of [lindex $element 1]] [list $index $element]
  }
  set keys {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    set position [expr {double($sum) / [llength $members]}]
    if {$leaf eq $first_leaf} {
      set position -1
    } elseif {$leaf eq $last_leaf} {
      set position 1e9
    }
    lappend keys [list $position $leaf]
  }

  set order [list $first]
  lassign [[lindex $first 1] getLocation] x y
  foreach key [lsort -real -index 0 $keys] {
    set left [lmap member [dict get $groups [lindex $key 1]] {lindex $member 1}]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set position 0
      foreach element $left {
        lassign [[lindex $element 1] getLocation] element_x element_y
        set distance [expr {abs($element_x - $x) + abs($element_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set element [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $element
      lassign [[lindex $element 1] getLocation] x y
    }
  }
  lappend order $last
  return $order
}
