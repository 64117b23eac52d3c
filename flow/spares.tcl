source flow/load.tcl
open_stage $::env(FLOW_START)

set block [ord::get_db_block]
set db [ord::get_db]
set first_row [lindex [$block getRows] 0]
set site [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set tie_master [$db findMaster [setting spares tie]]
set group_rows [setting spares rows]
set clearance [micron [setting spares macro_clearance]]

# free stretches of each row: the row's extent less macros with their clearance, fixed cells and blockages
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $clearance : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend result $span
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

set free {}
foreach y [lsort -integer [dict keys $row_spans]] {
  set spans [lsort -integer -index 0 [dict get $row_spans $y]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 > $y && $y0 < $y + $row_height} {
      set spans [subtract $spans $x0 $x1]
    }
  }
  dict set free $y $spans
}
set row_ys [lsort -integer [dict keys $free]]

# a group's cells shared over its rows, widest first into the shortest row
proc pack {kinds} {
  set order {}
  foreach {kind master} $kinds {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
      error "spares: no master $master"
    }
    lappend order [list $kind $master [$found getWidth]]
  }
  set order [lsort -integer -decreasing -index 2 $order]
  set rows {}
  set widths {}
  for {set row 0} {$row < $::group_rows} {incr row} {
    lappend rows {}
    lappend widths 0
  }
  foreach entry $order {
    set shortest 0
    for {set row 1} {$row < $::group_rows} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $entry]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $entry 2]}]
  }
  return [list $rows $widths]
}

# centres x at which a stretch of this width fits in the row
proc centres {y width} {
  set result {}
  if {![dict exists $::free $y]} {
    return $result
  }
  foreach span [dict get $::free $y] {
    lassign $span a b
    # a site spare at each end, so that snapping to the sites stays inside
    set a [expr {$a + $::site}]
    set b [expr {$b - $::site}]
    if {$b - $a >= $width} {
      lappend result [list [expr {$a + $width / 2.0}] [expr {$b - $width / 2.0}]]
    }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set low [expr {max([lindex $one 0], [lindex $two 0])}]
      set high [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$low <= $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# nearest place to (x, y) where every row of the group fits, within reach of it
proc find_place {x y widths reach} {
  set best {}
  set best_distance $reach
  set count [llength $widths]
  set height [expr {$count * $::row_height}]
  foreach base $::row_ys {
    set dy [expr {abs($base + $height / 2.0 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set allowed {{-1e18 1e18}}
    for {set row 0} {$row < $count} {incr row} {
      set allowed [intersect $allowed [centres [expr {$base + $row * $::row_height}] [lindex $widths $row]]]
    }
    foreach range $allowed {
      lassign $range low high
      set centre [expr {min(max($x, $low), $high)}]
      set distance [expr {hypot($centre - $x, $dy)}]
      if {$distance < $best_distance} {
        set best [list $centre $base]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc row_origin {y x} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x <= [$box xMax]} {
      return [list [$box xMin] [$row getOrient]]
    }
  }
  error "spares: no row at $y"
}

# a group made at its place: cells by name, inputs on its own tie-low cell, fixed there
set listing {}
proc make_group {name kinds x y} {
  lassign [pack [concat $kinds [list tie [$::tie_master getName]]]] rows widths
  set reach [micron [setting spares search]]
  set place [find_place $x $y $widths $reach]
  if {![llength $place]} {
    error "spares: no room for $name near [format %.1f [expr {$x / 1000.0}]] [format %.1f [expr {$y / 1000.0}]] um"
  }
  lassign $place centre base
  set tie_net [odb::dbNet_create $::block ${name}_low]
  set members {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set y_row [expr {$base + $row * $::row_height}]
    lassign [row_origin $y_row $centre] origin orient
    set left [expr {$origin + round(($centre - [lindex $widths $row] / 2.0 - $origin) / double($::site)) * $::site}]
    set row_left $left
    foreach entry [lindex $rows $row] {
      lassign $entry kind master width
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $left $y_row
      $inst setPlacementStatus FIRM
      lappend members [list $inst $kind]
      set left [expr {$left + $width}]
    }
    dict set ::free $y_row [subtract [dict get $::free $y_row] $row_left $left]
  }
  foreach member $members {
    lassign $member inst kind
    if {$kind eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    # clock tree building stops on a held flop, so only the flops stay free
    if {![string match flop_* $kind]} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] left bottom
    lappend ::listing [list [$inst getName] [[$inst getMaster] getName] $left $bottom [$inst getOrient] $name]
  }
  $tie_net setDoNotTouch 1
}

# cells by kind and number, flops first
proc group_cells {flops gates} {
  set kinds {}
  set number 0
  foreach master $flops {
    lappend kinds flop_[string tolower [regsub {_ASAP7.*$} $master ""]]_$number $master
    incr number
  }
  foreach master $gates {
    lappend kinds [string tolower [regsub {_ASAP7.*$} $master ""]]_$number $master
    incr number
  }
  return $kinds
}
set cells [group_cells [setting spares flops] [setting spares gates]]

# the grid over the region, each point at the middle of its cell
set core [$block getCoreArea]
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]
if {[setting spares region] eq "spine"} {
  set middle [expr {($y0 + $y1) / 2}]
  set y0 [$core yMin]
  set y1 [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting floorplan tile]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set y0 [expr {max($y0, [$box yMax])}]
    } else {
      set y1 [expr {min($y1, [$box yMin])}]
    }
  }
}
lassign [setting spares pitch] pitch_x pitch_y
set columns [expr {max(1, round(($x1 - $x0) / double([micron $pitch_x])))}]
set lines [expr {max(1, round(($y1 - $y0) / double([micron $pitch_y])))}]
set step_x [expr {($x1 - $x0) / double($columns)}]
set step_y [expr {($y1 - $y0) / double($lines)}]
puts [format "spares: grid of %d x %d points, %.2f x %.2f um, over %.2f to %.2f um" $columns $lines \
  [expr {$step_x / 1000.0}] [expr {$step_y / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]

set groups 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($x0 + ($column + 0.5) * $step_x)}]
    set y [expr {round($y0 + ($line + 0.5) * $step_y)}]
    make_group [format "spare_c%02dr%d" $column $line] $cells $x $y
    incr groups
  }
}

# port buffers and their repeaters run along the channels between the tiles, so each
# channel gets a column of groups beside each tile row
if {[dict exists $settings spares channel_pitch]} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting floorplan tile]} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pitch [micron [setting spares channel_pitch]]
  set rows_of_tiles [lsort -integer -unique [lmap tile $tiles {lindex $tile 1}]]
  foreach bottom $rows_of_tiles {
    set row [lsort -integer -index 0 [lsearch -all -inline -index 1 $tiles $bottom]]
    set side [expr {$bottom > ($y0 + $y1) / 2 ? "n" : "s"}]
    for {set gap 0} {$gap < [llength $row] - 1} {incr gap} {
      set left [lindex $row $gap 2]
      set right [lindex $row [expr {$gap + 1}] 0]
      set top [lindex $row $gap 3]
      set count [expr {max(1, round(($top - $bottom) / double($pitch)))}]
      for {set line 0} {$line < $count} {incr line} {
        set y [expr {round($bottom + ($line + 0.5) * ($top - $bottom) / double($count))}]
        make_group "spare_v$gap$side$line" $cells [expr {($left + $right) / 2}] $y
        incr groups
      }
    }
  }
}

# single groups where the grid leaves cells out of reach, in um from the region's lower left corner
if {[dict exists $settings spares extra_points]} {
  set number 0
  foreach {x y} [setting spares extra_points] {
    make_group spare_e$number $cells [expr {$x0 + [micron $x]}] [expr {$y0 + [micron $y]}]
    incr number
    incr groups
  }
}

# the west group adds clock-domain flops and a lockup latch to the usual cells
if {[dict exists $settings spares west_flops]} {
  set x [expr {$x0 + [micron [setting spares west_x]]}]
  set y [expr {$y0 + [micron [setting spares west_y]]}]
  set west [group_cells [concat [setting spares flops] [setting spares west_flops]] \
    [concat [setting spares gates] [setting spares west_gates]]]
  make_group spare_west $west $x $y
  incr groups
}
puts "spares: $groups groups, [llength $listing] cells"

global_connect

set file [open $build/spares.txt w]
puts $file "# spare cells as the spare stage placed them: name master x y orientation group, in database units"
foreach entry $listing {
  puts $file [join $entry " "]
}
close $file
save_stage spares
