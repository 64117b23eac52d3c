source [file join [file dirname [info script]] inputs.tcl]

if {[catch {

set corner [input FLAT_CORNER]
set mode [input FLAT_MODE]
set limit [expr {[info exists ::env(CLOCK_LATEST_LIMIT_PS)] ? $::env(CLOCK_LATEST_LIMIT_PS) : ""}]
set path_count [expr {[info exists ::env(CLOCK_PATHS)] ? $::env(CLOCK_PATHS) : 10}]
set tile_instances [input FLAT_TILE_INSTANCES]

# both levels at one corner, as the flat timing check reads them
foreach lib [existing [input FLAT_LIBS]] {
  read_liberty $lib
}
read_verilog [existing [input FLAT_TILE_NETLIST]]
read_verilog [existing [input FLAT_TOP_NETLIST]]
link_design egt_top
read_spef [existing [input FLAT_TOP_SPEF]]
foreach instance $tile_instances {
  read_spef -path $instance [existing [input FLAT_TILE_SPEF]]
}
set ::clock_tree_built 1
read_sdc [existing [input FLAT_SDC]]
set_propagated_clock [all_clocks]

# the clock pins from the port to a register, port first
proc clock_pins {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock path to [get_full_name $pin]"
  }
  return [lreverse [$path pins]]
}

proc late {pin} {
  get_property $pin arrival_max_rise
}

proc early {pin} {
  get_property $pin arrival_min_rise
}

proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set found [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $found]} {
      return $found
    }
  }
  return ""
}

proc is_gate {pin} {
  if {![string match */CLK [get_full_name $pin]]} {
    return 0
  }
  string match ICG* [get_property [get_cells -of_objects $pin] ref_name]
}

# worst setup paths with on-chip variation: clock arrival at launch and capture, the part
# that both share, and what the derates take on the rest
proc path_line {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set launch_pin [clock_pin_of $start]
  set capture_pin [clock_pin_of $end]
  set line [format "%.1f ps %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
  if {$launch_pin eq "" || $capture_pin eq ""} {
    return "$line; a port at one end"
  }
  set launch [clock_pins $launch_pin]
  set capture [clock_pins $capture_pin]
  set common ""
  foreach a $launch b $capture {
    if {$a ne "" && $b ne "" && [get_full_name $a] eq [get_full_name $b]} {
      set common $a
    } else {
      break
    }
  }
  set launch_late [late $launch_pin]
  set capture_early [early $capture_pin]
  set common_late [expr {$common eq "" ? 0.0 : [late $common]}]
  set common_early [expr {$common eq "" ? 0.0 : [early $common]}]
  set derate [expr {($launch_late - $common_late) * 0.05 / 1.05 + ($capture_early - $common_early) * 0.05 / 0.95}]
  append line [format "; launch %.1f capture %.1f common %.1f (%.0f%% of capture) at %s; derate on the rest %.1f ps" \
    $launch_late $capture_early $common_early [expr {100.0 * $common_early / $capture_early}] \
    [expr {$common eq "" ? "none" : [get_full_name $common]}] $derate]
  return $line
}

proc worst_paths {count args} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
  set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}
}

foreach path [worst_paths $path_count] {
  puts "clock: $mode $corner worst [path_line $path]"
}

# the worst path that carries function: into a register's D pin or an output port
set functional {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[string match */D [get_full_name $pin]]} {
    lappend functional $pin
  }
}
foreach path [worst_paths 3 -to $functional] {
  puts "clock: $mode $corner worst functional [path_line $path]"
}
foreach path [worst_paths 3 -from [all_registers -clock_pins] -to $functional] {
  puts "clock: $mode $corner worst register to register [path_line $path]"
}

# insertion by segment, without derates as the blocks' own clock reports give it
unset_timing_derate
set clock core_clk
set segments {}
set latest 0.0
set latest_pin ""
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set arrival [late $pin]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  set pins [clock_pins $pin]
  set gate ""
  foreach point $pins {
    if {[is_gate $point]} {
      set gate $point
      break
    }
  }
  if {$gate eq ""} {
    set gate [lindex $pins end-2]
  }
  set gate_arrival [late $gate]
  if {[regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> tile]} {
    set level tile
    foreach point $pins {
      if {[string first $tile/ [get_full_name $point]] == 0} {
        set tile_pin $point
        break
      }
    }
    set first [late $tile_pin]
    set values [list $first [expr {$gate_arrival - $first}] [expr {$arrival - $gate_arrival}]]
    dict set trunks $tile $first
  } else {
    set level top
    set first 0.0
    foreach point $pins {
      if {[string match clkbuf_root_delay_*/Y [get_full_name $point]]} {
        set first [late $point]
      }
    }
    set values [list $first [expr {$gate_arrival - $first}] [expr {$arrival - $gate_arrival}]]
  }
  dict lappend segments $level [list {*}$values $arrival]
}

set labels {tile {trunk "tile tree" leaf total} top {"root delays" "builder tree" "gate or leaf" total}}
foreach level {tile top} {
  set rows [dict get $segments $level]
  set line "clock: $mode $corner $level registers [llength $rows]"
  foreach label [dict get $labels $level] index {0 1 2 3} {
    set values [lmap row $rows {lindex $row $index}]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    append line [format "; %s %.1f/%.1f/%.1f" $label [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  puts "$line (min/mean/max ps)"
}
dict for {tile first} $trunks {
  puts [format "clock: %s %s %s pin %.1f ps" $mode $corner $tile $first]
}
puts [format "clock: %s %s latest %s arrival %.1f ps at %s" $mode $corner $clock $latest $latest_pin]
if {$limit ne "" && $latest > $limit} {
  puts [format "clock insertion FAIL: latest %s arrival %.1f ps at %s, above %s ps" $clock $latest $corner $limit]
  exit 1
}

} message]} {
  puts "clock insertion FAIL: $message"
  puts $::errorInfo
  exit 1
}
puts "clock insertion PASS: $mode $corner"
exit 0
