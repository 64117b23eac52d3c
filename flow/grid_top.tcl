source flow/load.tcl
open_stage tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and spine straps, cut around the tiles; the M7 straps and the M8 and M9 mesh run over everything
define_pdn_grid -name core -voltage_domains CORE
foreach layer {M1 M2} {
  add_pdn_stripe -grid core -layer $layer -width [setting grid rail_width] -followpins
}
foreach layer [concat [setting grid strap_layers] [setting grid mesh_layers]] \
    width [concat [setting grid strap_widths] [setting grid mesh_widths]] \
    spacing [concat [setting grid strap_spacings] [setting grid mesh_spacings]] \
    pitch [concat [setting grid strap_pitches] [setting grid mesh_pitches]] \
    offset [concat [setting grid strap_offsets] [setting grid mesh_offsets]] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [setting grid cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [setting grid cut_pitch_m8_m9]

# tiles: their M6 pins join the M7 straps over them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [list [setting floorplan tile]]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [setting grid cut_pitch_m6_m7]

# SRAMs: their M4 rails join the M5 straps over them
set halo [setting floorplan sram_halo]
define_pdn_grid -name srams -voltage_domains CORE -macro -halo [list $halo $halo $halo $halo] \
  -cells [list [setting floorplan lane_sram] [setting floorplan table_sram]]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# bump pads on a square array centred on the die, the rails alternating;
# each pad feeds the mesh straps under it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round([setting grid bump_pitch] * $dbu)}]
set half [expr {round([setting grid bump_pad] * $dbu / 2)}]
set layer [[ord::get_db_tech] findLayer [setting grid bump_layer]]
set columns [expr {([$die dx] - 2 * $half) / $pitch + 1}]
set rows [expr {([$die dy] - 2 * $half) / $pitch + 1}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set bumps {VDD 0 VSS 0}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps($name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia]} {
        lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    set shapes 0
    foreach strap $straps($name) {
      lassign $strap llx lly urx ury
      set llx [expr {max($llx, $x - $half)}]
      set lly [expr {max($lly, $y - $half)}]
      set urx [expr {min($urx, $x + $half)}]
      set ury [expr {min($ury, $y + $half)}]
      if {$llx < $urx && $lly < $ury} {
        odb::dbBox_create $pin $layer $llx $lly $urx $ury
        incr shapes
      }
    }
    if {!$shapes} {
      error "grid: no $name strap under the bump at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    $pin setPlacementStatus FIRM
    dict incr bumps $name
  }
}
puts "grid: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps at a pitch of [setting grid bump_pitch] um"

save_stage grid
