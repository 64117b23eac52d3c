source flow/load.tcl
open_stage grid

set block [ord::get_db_block]
set volts [setting grid ir_volts]
set limit [setting grid ir_limit_pct]
set output $build/ir_early
file mkdir $output

# the kit gives M8 and M9 no resistance, so they take M7's per square, as sign-off does
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance [setting grid ir_upper_kohm_per_um]
}

# estimated power per region, spread evenly over the region's cells
set macro_mw [setting grid ir_macro_mw]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    continue
  }
  lappend logic $inst
}

# cells are not placed yet: they are set in a row order over the region that placement fills
set rows {}
set low [[$block getCoreArea] yMin]
set high [[$block getCoreArea] yMax]
if {[setting grid ir_region] eq "spine"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting floorplan tile]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
}
set length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $low && [$box yMax] <= $high} {
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    incr length [expr {[$box xMax] - [$box xMin]}]
  }
}
set step [expr {double($length) / [llength $logic]}]
set watts [expr {[setting grid ir_cells_mw] * 1e-3 / [llength $logic]}]
set position 0.0
set index 0
lassign [lindex $rows 0] x0 y0 x1 orient
foreach inst $logic {
  while {$position > $x1 - $x0 && $index < [llength $rows] - 1} {
    set position [expr {$position - ($x1 - $x0)}]
    incr index
    lassign [lindex $rows $index] x0 y0 x1 orient
  }
  $inst setOrient $orient
  $inst setLocation [expr {$x0 + round($position)}] $y0
  $inst setPlacementStatus PLACED
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set position [expr {$position + $step}]
}

set total [expr {[setting grid ir_cells_mw] * 1e-3}]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $macro_mw $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $name] * 1e-3}]
    set total [expr {$total + [dict get $macro_mw $name] * 1e-3}]
  }
}
puts [format "ir: %.1f mW, %d cells spread over the %s rows, at %.2f V" \
  [expr {$total * 1e3}] [llength $logic] [setting grid ir_region] $volts]

# fed at the level's own pins: the bump pads at the top, the M6 straps in a tile
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach net {VDD VSS} supply [list $volts 0.0] {
  analyze_power_grid -net $net -voltage_file $output/$net.voltage.csv
  set worst {}
  set file [open $output/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set inst [string map {\\ {}} $inst]
    set master [[$block findInst $inst] getMaster]
    if {[$master isBlock]} {
      set region [$master getName]
    } else {
      set region cells
    }
    set drop [expr {abs($voltage - $supply)}]
    if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop $inst $x $y]
    }
  }
  close $file
  dict for {region entry} $worst {
    lassign $entry drop inst x y
    set percent [expr {100.0 * $drop / $volts}]
    puts [format "ir: %s %-16s worst %.2f mV (%.3f%%) at %s (%s, %s)" $net $region [expr {$drop * 1e3}] $percent $inst $x $y]
    if {$percent > $limit} {
      set failed 1
    }
  }
}
if {$failed} {
  error "ir: drop over the level's share of [format %.1f $limit]%"
}
puts "ir: every region within [format %.1f $limit]%"
