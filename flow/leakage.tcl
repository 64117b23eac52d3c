# leakage recovery on the routed database: a logic cell whose every path keeps a margin of
# setup slack takes the RVT flavour of its own layout, which needs no new wiring, and an
# SLVT cell with a smaller margin the LVT flavour. Cells on the clock network keep their
# flavour, so the tree and its skew stay as built; registers join only where the settings
# ask. Each swap that leaves a path under the floor, a register input under the hold that
# the layout had, or a pin over its slew or load limit, is taken back

proc slower_flavour {master target} {
  set flavours [expr {$target eq "R" ? {SL|L} : {SL}}]
  if {![regexp "^(.+_ASAP7_75t)_($flavours)\$" [$master getName] -> base flavour]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${base}_$target]
}

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# a register's own clock pin is on the clock network, its outputs are not, unless it is a clock gate
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::db_to_sta_pin $iterm]
      if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
        return 1
      }
    }
  }
  return 0
}

# the database keeps the escapes of bus indices in register names, the timer does not
proc database_name {instance} {
  set inst [sta::sta_to_db_inst $instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  return [$inst getName]
}

# worst setup slack over a cell's outputs, and over a register's data inputs too, whose
# setup time changes with its flavour
proc cell_slack {inst register} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || !([$iterm isOutputSignal] || $register && [$iterm isInputSignal])} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# one flavour: swap every cell with the margin, then take swaps on the worst paths back
# until every path meets the floor; returns the swaps kept, by cell, with the old master
proc swap_flavour {target margin floor registers} {
  set block [ord::get_db_block]
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set slower [slower_flavour $master $target]
    if {$slower eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set register [$master isSequential]
    if {$register ? (!$registers || [drives_clock $inst]) : [on_clock_network $inst]} {
      continue
    }
    if {[cell_slack $inst $register] >= $margin} {
      dict set swapped [$inst getName] [$master getName]
      $inst swapMaster $slower
    }
  }
  set tried [dict size $swapped]

  set reverted 0
  for {set round 0} {$round < 500} {incr round} {
    if {[sta::worst_slack -max] >= $floor} {
      break
    }
    set found 0
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $floor] {
      foreach point [get_property $path points] {
        set name [database_name [get_property [get_property $point pin] instance]]
        if {[dict exists $swapped $name]} {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr reverted
          set found 1
        }
      }
    }
    if {!$found} {
      break
    }
  }
  puts [format "leakage: %d cells to %s with at least %s ps of setup slack, %d taken back, setup %.1f ps" \
    $tried $target $margin $reverted [sta::worst_slack -max]]
  return $swapped
}

proc recover_leakage {margin floor {registers 0} {lvt_margin ""}} {
  set block [ord::get_db_block]
  set hold_before [sta::worst_slack -min]
  set swapped [swap_flavour R $margin $floor $registers]
  if {$lvt_margin ne ""} {
    set swapped [dict merge [swap_flavour L $lvt_margin $floor $registers] $swapped]
  }

  # registers whose data inputs came under the hold that the layout had before, or 5 ps
  set reverted 0
  set hold_floor [expr {min($hold_before, 5.0)}]
  foreach name [dict keys $swapped] {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold_floor} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr reverted
        break
      }
    }
  }

  # and on the drivers of pins over their slew or load limit
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        set cell [database_name [get_property $driver instance]]
        if {[dict exists $swapped $cell]} {
          [$block findInst $cell] swapMaster [[ord::get_db] findMaster [dict get $swapped $cell]]
          dict unset swapped $cell
          incr reverted
        }
      }
    }
  }
  puts [format "leakage: %d more swaps taken back; %d cells kept, setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
    $reverted [dict size $swapped] [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# drive recovery on the routed database: a cell whose every path keeps a margin of setup slack
# takes the smallest size of its own function, and at that size the slowest flavour, that keeps
# the margin, with the slew at its loads under the limit or as it was. Registers take part, since
# their clock pins load the tree alike at every size; cells that drive a clock do not

# sign-off loads output ports more than the flow's constraints do, so their drivers keep their size
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc signal_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [sta::db_to_sta_pin $load] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# the least hold slack through a cell and through the drivers of its inputs, which see its load
proc hold_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pins [list [sta::db_to_sta_pin $iterm]]
    if {[$iterm isInputSignal] && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin [[$iterm getNet] getFirstOutput]]
    }
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc recover_drive {margin slew_limit hold_floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set order {R 0 L 1 SL 2}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || [regexp {^(ICG|TIE|HB|DLL|DECAP|FILLER|TAP)} [$master getName]]
        || [drives_clock $inst] || [drives_port $inst]} {
      continue
    }
    set slack [signal_slack $inst]
    if {$slack >= $margin} {
      lappend candidates [list $slack $inst]
    }
  }

  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      continue
    }
    set width [$master getWidth]
    set choices {}
    foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$name] 0]] {
      set other [get_name $cell]
      if {$other eq $name || ![regexp {_ASAP7_75t_(R|L|SL)$} $other -> other_flavour]
          || [dict get $order $other_flavour] > [dict get $order $flavour]} {
        continue
      }
      set barred 0
      foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $other]} {
          set barred 1
        }
      }
      set other_master [$db findMaster $other]
      if {$barred || $other_master eq "NULL" || [$other_master getWidth] > $width
          || ([$other_master getWidth] == $width && $other_flavour eq $flavour)} {
        continue
      }
      lappend choices [list [$other_master getWidth] [dict get $order $other_flavour] $other_master]
    }
    set limit [expr {max($slew_limit, [load_slew $inst])}]
    set hold [expr {min($hold_floor, [hold_slack $inst])}]
    foreach choice [lsort -integer -index 0 [lsort -integer -index 1 $choices]] {
      $inst swapMaster [lindex $choice 2]
      if {[signal_slack $inst] >= $margin && [load_slew $inst] <= $limit && [hold_slack $inst] >= $hold} {
        incr swapped
        break
      }
      $inst swapMaster $master
    }
  }
  puts [format "recover: %d of %d cells with at least %s ps of setup slack took a smaller size or a slower flavour; setup %.1f ps, hold %.1f ps" \
    $swapped [llength $candidates] $margin [sta::worst_slack -max] [sta::worst_slack -min]]
}
