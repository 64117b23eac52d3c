source flow/load.tcl

read_verilog $build/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# die from the tile: two rows of four tiles about the spine
lassign [master_size [setting floorplan tile]] tile_width tile_height
set channel [setting floorplan tile_channel]
set spine [setting floorplan spine_height]
set margin [setting floorplan edge_margin]
set step_x [setting floorplan macro_step_x]
set step_y [setting floorplan macro_step_y]
set columns 4
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [snap [expr {$margin + $column * ($tile_width + $channel)}] $step_x]
}
set lower_y [snap $margin $step_y]
set spine_bottom [expr {$lower_y + $tile_height}]
set upper_y [snap [expr {$spine_bottom + $spine}] $step_y]
set spine_top $upper_y
set die_width [expr {ceil(([lindex $column_x end] + $tile_width + $margin) / $step_x) * $step_x}]
set die_height [expr {ceil(($upper_y + $tile_height + $margin) / $step_y) * $step_y}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um" \
  $tile_width $tile_height $die_width $die_height $spine_bottom $spine_top]

set inset [expr {2 * $step_y}]
initialize_floorplan -site [setting floorplan site] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $::env(KIT_TRACKS)
set_routing_layers -signal [setting routing signal_layers] -clock [setting routing clock_layers]

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# tile i serves column i mod 4; the lower row is mirrored so that its pins face the spine
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [setting floorplan tile]} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> index
  set x [lindex $column_x [expr {$index % $columns}]]
  if {$index < $columns} {
    place_fixed $inst $x $upper_y [setting floorplan upper_orientation]
  } else {
    place_fixed $inst $x $lower_y [setting floorplan lower_orientation]
  }
}

# SRAMs of column c: lane c, table c and lane c+4, across the middle of the spine
lassign [master_size [setting floorplan lane_sram]] lane_width sram_height
lassign [master_size [setting floorplan table_sram]] table_width
# the SRAMs' pins lie on M4 at multiples of its pitch from the macro's edge, so the macro
# stands on the common grid of the rows and the M4 tracks
set sram_y [snap [expr {$spine_bottom + ($spine - $sram_height) / 2}] [setting floorplan sram_step_y]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list [setting floorplan lane_sram] [setting floorplan table_sram]]} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> index
  set column [expr {$index % $columns}]
  set lane_x [snap [expr {[lindex $column_x $column] + [setting floorplan sram_offset]}] $step_x]
  set table_x [snap [expr {$lane_x + $lane_width + [setting floorplan sram_gap]}] $step_x]
  if {$master eq [setting floorplan table_sram]} {
    place_fixed $inst $table_x $sram_y R0
  } elseif {$index < $columns} {
    place_fixed $inst $lane_x $sram_y MY
  } else {
    place_fixed $inst [snap [expr {$table_x + $table_width + [setting floorplan sram_spacing]}] $step_x] $sram_y MY
  }
}

# pass-through bus registers at the two ends of the spine, in regions that other cells may share
set core [$block getCoreArea]
set width [expr {round([setting floorplan bus_region_width] * $dbu)}]
set bottom [expr {round($spine_bottom * $dbu)}]
set top [expr {round($spine_top * $dbu)}]
foreach {end pattern x0 x1} [list \
    west [setting floorplan bus_west] [$core xMin] [expr {[$core xMin] + $width}] \
    east [setting floorplan bus_east] [expr {[$core xMax] - $width}] [$core xMax]] {
  set region [odb::dbRegion_create $block bus_$end]
  odb::dbBox_create $region $x0 $bottom $x1 $top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region bus_$end]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: $count bus registers at the $end end"
}

# no rows in the strips between the tile rows and the die's edges: a net there could
# leave only along the strip, since the tiles block M1 to M6, and the west strips filled
# with the bus and AXI logic until global routing overflowed. rows beside the tiles keep
# their part between the first and the last column, for the channels
set first_x [expr {round([lindex $column_x 0] * $dbu)}]
set last_x [expr {round(([lindex $column_x end] + $tile_width) * $dbu)}]
set rows_top [expr {round(($upper_y + $tile_height) * $dbu)}]
set rows_bottom [expr {round($lower_y * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set site_width [$site getWidth]
  odb::dbRow_destroy $row
  incr trimmed
  if {$y >= $rows_bottom && [$box yMax] <= $rows_top} {
    set x0 [expr {max([$box xMin], $first_x)}]
    set x1 [expr {min([$box xMax], $last_x)}]
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $site_width}] $site_width
  }
}
puts "floorplan: $trimmed rows trimmed off the edge strips"

# no rows in the lower band under the SRAMs. Below M5 the band is the only way past a
# column's SRAMs, whose read pins lie at their lower end, and the cells placed there, half
# of them buffers of the nets that cross the column, took the tracks that those nets need
set halo [expr {round([setting floorplan sram_halo] * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [setting floorplan lane_sram] [setting floorplan table_sram]]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}
set spans [lsort -integer -index 0 $spans]
set sram_bottom [expr {round($sram_y * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $bottom || [$box yMax] > $sram_bottom} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set origin [$box xMin]
  set end [$box xMax]
  set site_width [$site getWidth]
  odb::dbRow_destroy $row
  incr cut
  set x $origin
  set part 0
  foreach span [concat $spans [list [list $end $end]]] {
    lassign $span left right
    if {$right <= $x} {
      continue
    }
    set sites [expr {(min($left, $end) - $x) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $x $y $orient HORIZONTAL $sites $site_width
      incr part
    }
    set x [expr {$origin + int(ceil(double($right - $origin) / $site_width)) * $site_width}]
    if {$x >= $end} {
      break
    }
  }
}
puts "floorplan: $cut rows of the lower band cut under the SRAMs"

# a later revision keeps the released pins; else each lane, cluster stream and tag stream
# goes over its column, and the rest where the spine meets the edges
if {[dict exists $::settings floorplan pin_table]} {
  source [setting floorplan pin_table]
} else {
  proc column_region {edge column} {
    set x [lindex $::column_x $column]
    return "$edge:[format %.3f $x]-[format %.3f [expr {$x + $::tile_width}]]"
  }
  set groups {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    regexp {\[(\d+)\]} $name -> bit
    switch -regexp -- $name {
      {^hit_data} { set region [column_region top [expr {($bit / 36) % $columns}]] }
      {^cluster_data} { set region [column_region top [expr {($bit / 40) % $columns}]] }
      {^(hit_valid|cluster_valid|cluster_ready)} { set region [column_region top [expr {$bit % $columns}]] }
      {^tag_data} { set region [column_region bottom [expr {$bit / 64}]] }
      {^(tag_valid|tag_ready)} { set region [column_region bottom $bit] }
      {^(vertex_|core_clk|axi_clk)} {
        set middle [expr {$die_width / 2}]
        set region [format "top:%.3f-%.3f" [expr {$middle - 15}] [expr {$middle + 15}]]
      }
      {^bus_out} { set region [format "right:%.3f-%.3f" $spine_bottom $spine_top] }
      default { set region [format "left:%.3f-%.3f" $spine_bottom $spine_top] }
    }
    dict lappend groups $region $name
  }
  dict for {region names} $groups {
    set_io_pin_constraint -pin_names $names -region $region
  }

  # clocks at the middle of the north edge, towards the spine's centre
  set clock_x [expr {$die_width / 2}]
  foreach port [setting floorplan clock_ports] {
    place_pin -pin_name $port -layer [lindex [setting floorplan pin_layers_vertical] 0] \
      -location [list $clock_x $die_height] -force_to_die_boundary
    set clock_x [expr {$clock_x + 1.0}]
  }
  place_pins -hor_layers [setting floorplan pin_layers_horizontal] -ver_layers [setting floorplan pin_layers_vertical] \
    -min_distance [setting floorplan pin_min_distance]
}

save_stage floorplan
