source [file join [file dirname [info script]] inputs.tcl]

if {[catch {

set layouts [input HOLD_LAYOUTS]
set design [input HOLD_DESIGN]
set report [input HOLD_REPORT]
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : ""}]
set tile_master [expr {[info exists ::env(HOLD_TILE_MASTER)] ? $::env(HOLD_TILE_MASTER) : ""}]
set sram_pattern fakeram*

# the stage databases in flow order, final last; HOLD_STAGES gives them as NAME=DATABASE
# where an ECO's stage follows the release's
set stage_dbs {}
if {[info exists ::env(HOLD_STAGES)] && [string trim $::env(HOLD_STAGES)] ne ""} {
  foreach pair $::env(HOLD_STAGES) {
    if {![regexp {^(\w+)=(.+)$} $pair -> stage path]} {
      error "HOLD_STAGES: $pair is not NAME=DATABASE"
    }
    dict set stage_dbs $stage $path
  }
} else {
  foreach stage {cts route eco final} {
    dict set stage_dbs $stage $layouts/$stage.odb
  }
}
set stages [dict keys $stage_dbs]
if {[lindex $stages end] ne "final"} {
  error "the last stage is [lindex $stages end], not final"
}
set columns [lrange $stages 0 end-1]
set final_db [dict get $stage_dbs final]

# the stage that inserted each buffer: the first database that holds its name
set first_stage {}
dict for {stage path} $stage_dbs {
  read_db [existing $path]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
      incr count
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
    }
  }
  if {$path eq "$layouts/$stage.odb"} {
    puts "hold buffers: $stage.odb holds $count"
  } else {
    puts "hold buffers: $stage stage $path holds $count"
  }
  ord::clear
}

# the final layout at both corners, with its extracted wires and the merged constraints
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [existing [input HOLD_LIBS_[string toupper $corner]]] {
    read_liberty -corner $corner $lib
  }
}
read_db $final_db
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$final_db holds [$block getName], not $design"
}
set ::clock_tree_built 1
sta::worst_slack -max
foreach corner {ss ff} {
  read_spef -corner $corner [existing [input HOLD_SPEF_[string toupper $corner]]]
}
read_sdc [existing [input HOLD_SDC]]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# chains: every buffer is traced forward through buffers to the pins that it feeds,
# and back to the pin that drives the first of its chain
proc sinks {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[is_hold [$load getInst]]} {
      lappend found {*}[sinks [$load getInst]]
    } else {
      lappend found [list iterm $load]
    }
  }
  foreach port [$net getBTerms] {
    lappend found [list bterm $port]
  }
  return $found
}

proc clock_net {inst} {
  foreach name {CLK CK GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $::tile_master} {
    return tile
  }
  if {[string match $::sram_pattern $name]} {
    return sram
  }
  if {[string match DLL* $name] || [string match DHL* $name]} {
    return latch
  }
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    return flop
  }
  return logic
}

# the launching and capturing end of the worst hold path into a pin, at one corner
proc worst_path {pin corner} {
  set paths [find_timing_paths -to $pin -path_delay min -scene $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    set paths [find_timing_paths -through $pin -path_delay min -scene $corner -group_path_count 1 -endpoint_path_count 1]
  }
  return [lindex $paths 0]
}

proc point_end {pin} {
  set name [get_full_name $pin]
  set port [get_ports -quiet $name]
  if {[llength $port] && [string first / $name] < 0} {
    return [list port $name ""]
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  return [list [kind $inst] [$inst getName] [[[sta::sta_to_db_pin $pin] getMTerm] getName]]
}

# hold buffer delay on a path, from its points
proc buffered_delay {path} {
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && $db_pin ne "" && [is_hold [$db_pin getInst]] && [$db_pin isOutputSignal] && $previous ne ""} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $delay
}

set classes {
  scan_within_leaf "scan hop within one clock leaf"
  scan_between_leaves "scan hop between clock leaves"
  lockup "chain join at a lockup latch"
  functional "functional register to register"
  input_port "from an input port"
  output_port "to an output port"
  crossing "core_clk and axi_clk crossing"
  tile_boundary "into or out of a tile pin"
  sram "SRAM pin"
}

# each chain end is classified once, by its worst hold path over both corners
set ends {}
set by_class {}
set by_stage {}
set by_unit {}
set unparsed {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set targets [sinks $inst]
  if {![llength $targets]} {
    lappend unparsed "[$inst getName] drives nothing"
    continue
  }
  lassign [lindex $targets 0] type object
  if {$type eq "bterm"} {
    set key [$object getName]
  } else {
    set key "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  if {![dict exists $ends $key]} {
    if {$type eq "bterm"} {
      set pin [get_ports [$object getName]]
    } else {
      set pin [sta::db_to_sta_pin $object]
    }
    set record {}
    foreach corner {ss ff} {
      set path [worst_path $pin $corner]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      dict set record $corner [list $slack [buffered_delay $path]]
      if {![dict exists $record start] || $slack < [dict get $record worst_slack]} {
        dict set record worst_slack $slack
        dict set record worst_corner $corner
        dict set record start [point_end [get_property $path startpoint]]
        dict set record end [point_end [get_property $path endpoint]]
        dict set record start_clock [get_full_name [get_property $path startpoint_clock]]
        dict set record end_clock [get_full_name [get_property $path endpoint_clock]]
      }
    }
    if {![dict exists $record start]} {
      lappend unparsed "$key has no hold path"
      dict set ends $key {}
      continue
    }

    lassign [dict get $record start] start_kind start_inst start_pin
    lassign [dict get $record end] end_kind end_inst end_pin
    if {$start_kind eq "latch" || $end_kind eq "latch"} {
      set class lockup
    } elseif {$start_kind eq "sram" || $end_kind eq "sram"} {
      set class sram
    } elseif {$start_kind eq "tile" || $end_kind eq "tile"} {
      set class tile_boundary
    } elseif {$start_kind eq "port"} {
      set class input_port
    } elseif {$end_kind eq "port"} {
      set class output_port
    } elseif {[dict get $record start_clock] ne [dict get $record end_clock]} {
      set class crossing
    } elseif {$start_kind eq "flop" && $end_kind eq "flop" && $end_pin eq "SI"} {
      set start_leaf [clock_net [$block findInst $start_inst]]
      set end_leaf [clock_net [$block findInst $end_inst]]
      set class [expr {$start_leaf eq $end_leaf ? "scan_within_leaf" : "scan_between_leaves"}]
    } elseif {$start_kind eq "flop" && $end_kind eq "flop"} {
      set class functional
    } else {
      lappend unparsed "$key: from $start_kind $start_inst to $end_kind $end_inst/$end_pin"
      dict set ends $key {}
      continue
    }
    dict set record class $class
    if {$end_kind eq "port"} {
      dict set record unit [regsub {\[\d+\]$} $end_inst ""]
    } else {
      dict set record unit "[string map {\\ {}} [lindex [split $end_inst ./] 0]]/$end_pin"
    }
    if {$start_kind eq "port"} {
      dict set record unit "[regsub {\[\d+\]$} $start_inst ""] to [dict get $record unit]"
    }
    dict set ends $key $record
  }
  set record [dict get $ends $key]
  if {![dict exists $record class]} {
    continue
  }
  set class [dict get $record class]
  set stage [dict get $first_stage [$inst getName]]
  dict incr by_class $class
  dict incr by_stage "$class $stage"
  dict incr by_unit "$class [dict get $record unit]"
  dict lappend buffers_of $key $inst
}

# the table
set file [open $report w]
set line [format "%-34s %7s[string repeat { %7s} [llength $columns]]   %s" class buffers {*}$columns "worst corner (endpoints ss/ff)"]
puts $line
puts $file $line
foreach {class label} $classes {
  set corners {ss 0 ff 0}
  dict for {key record} $ends {
    if {[dict exists $record class] && [dict get $record class] eq $class} {
      dict incr corners [dict get $record worst_corner]
    }
  }
  set counts {}
  foreach stage $columns {
    lappend counts [expr {[dict exists $by_stage "$class $stage"] ? [dict get $by_stage "$class $stage"] : 0}]
  }
  set total [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
  set line [format "%-34s %7d[string repeat { %7d} [llength $columns]]   %d/%d" $label $total {*}$counts [dict get $corners ss] [dict get $corners ff]]
  puts $line
  puts $file $line
}

# where each class sits, by the unit and pin of its endpoints
foreach {class label} $classes {
  set units {}
  dict for {key count} $by_unit {
    if {[lindex $key 0] eq $class} {
      lappend units [list [lrange $key 1 end] $count]
    }
  }
  if {[llength $units]} {
    set line "$class:"
    foreach unit [lrange [lsort -integer -decreasing -index 1 $units] 0 7] {
      append line " [join [lindex $unit 0]] [lindex $unit 1];"
    }
    puts $line
    puts $file [string trimright $line ";"]
  }
}

# scan hops register to register, and how many would share a leaf if every leaf's
# registers were stitched in one run
set hops 0
set same 0
set leaves {}
foreach inst [$block getInsts] {
  if {[kind $inst] ne "flop"} {
    continue
  }
  set input [$inst findITerm SI]
  if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
    continue
  }
  set leaf [clock_net $inst]
  dict set leaves $leaf 1
  set net [$input getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [kind $driver] eq "flop"} {
    incr hops
    if {[clock_net $driver] eq $leaf} {
      incr same
    }
  }
}
set line "scan hops register to register: $hops, $same within one leaf; scanned registers hang on [dict size $leaves] leaves"
puts $line
puts $file $line

# endpoints whose slack without their buffers would lie between zero and the stage's
# margin: the buffers that the margin alone asked for. An ECO stage (eco1, eco2, ...)
# repairs hold with the eco stage's margin
set margins {cts 10 route 8 eco 5}
set margin_only {}
set margin_buffers {}
foreach stage $columns {
  dict set margin_only $stage 0
  dict set margin_buffers $stage 0
  if {[regexp {^eco\d+$} $stage]} {
    dict set margins $stage [dict get $margins eco]
  }
}
dict for {key record} $ends {
  if {![dict exists $record class]} {
    continue
  }
  set stage [lindex [lsort -command [list apply {{order a b} {expr {[lsearch $order $a] - [lsearch $order $b]}}} $stages] \
    [lmap inst [dict get $buffers_of $key] {dict get $first_stage [$inst getName]}]] end]
  set worst inf
  foreach corner {ss ff} {
    if {[dict exists $record $corner]} {
      lassign [dict get $record $corner] slack delay
      set worst [expr {min($worst, $slack - $delay)}]
    }
  }
  if {$worst >= 0 && $worst < [dict get $margins $stage]} {
    dict incr margin_only $stage
    dict incr margin_buffers $stage [llength [dict get $buffers_of $key]]
  }
}
set line "endpoints within the margin without their buffers (last stage's margin): [join [dict values $margin_only] /] at [join $columns /], holding [join [dict values $margin_buffers] /] buffers"
puts $line
puts $file $line
set line "hold buffers: $buffers in final.odb of $design, [dict size $ends] chain ends"
puts $line
puts $file $line
close $file

foreach case $unparsed {
  puts "hold buffers FAIL: unparsed $case"
}
if {[llength $unparsed]} {
  exit 1
}
if {$buffers == 0} {
  puts "hold buffers FAIL: none found in $final_db"
  exit 1
}
if {$limit ne "" && $buffers > $limit} {
  puts "hold buffers FAIL: $buffers above the limit of $limit"
  exit 1
}

} message]} {
  puts "hold buffers FAIL: $message"
  exit 1
}
puts "hold buffers PASS: $buffers"
exit 0
