# leakage recovery on the routed database: a logic cell whose every path keeps a margin of
# setup slack takes the RVT flavour of its own layout, which needs no new wiring. Cells on
# the clock network and registers keep their flavour, so the tree and its skew stay as
# built. Each swap that leaves a path under the floor, or a pin over its slew or load
# limit, is taken back

proc slower_flavour {master} {
  if {![regexp {^(.+_ASAP7_75t)_(SL|L)$} [$master getName] -> base flavour]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${base}_R]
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

proc recover_leakage {margin floor} {
  set block [ord::get_db_block]
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set slower [slower_flavour $master]
    if {$slower eq "NULL" || [$inst isDoNotTouch] || [$master isSequential] || [on_clock_network $inst]} {
      continue
    }
    set worst inf
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst >= $margin} {
      dict set swapped [$inst getName] [$master getName]
      $inst swapMaster $slower
    }
  }
  puts "leakage: [dict size $swapped] cells to RVT with at least $margin ps of setup slack"

  # swaps on the worst paths are taken back until every path meets the floor
  set reverted 0
  for {set round 0} {$round < 500} {incr round} {
    set worst [sta::worst_slack -max]
    if {$worst >= $floor} {
      break
    }
    set found 0
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $floor] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property [get_property $point pin] instance]]
        if {[dict exists $swapped $name]} {
          set inst [$block findInst $name]
          $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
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
        set cell [get_full_name [get_property $driver instance]]
        if {[dict exists $swapped $cell]} {
          [$block findInst $cell] swapMaster [[ord::get_db] findMaster [dict get $swapped $cell]]
          dict unset swapped $cell
          incr reverted
        }
      }
    }
  }
  puts [format "leakage: %d swaps taken back; %d cells kept at RVT, setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
    $reverted [dict size $swapped] [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
