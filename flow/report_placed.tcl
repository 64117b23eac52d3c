source flow/load.tcl
open_stage placed
estimate_parasitics -placement

set reports $build/reports
set block [ord::get_db_block]
set failures {}

# placed timing at the slow corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/placed_hold.rpt
report_checks -path_delay max -group_path_count 1000 -sort_by_slack -format end -digits 1 > $reports/placed_setup_ends.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# cell counts by kind and threshold voltage
set cells 0
set area 0.0
set flops 0
set scan_flops 0
set taps 0
set macros 0
set spare_cells 0
set spare_area 0.0
set spare_flops 0
set spare_registers 0
set by_vt [dict create R 0 L 0 SL 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential]} {
      incr spare_registers
      if {![string match DLL* $name]} {
        incr spare_flops
      }
    }
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr by_vt $vt
  }
  if {[string match DFF* $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/placed_summary.txt w]
foreach {key value} [list \
    level $level \
    cells $cells \
    cells_with_spares [expr {$cells + $spare_cells}] \
    spare_cells $spare_cells \
    spare_flops $spare_flops \
    cell_area_um2 [format %.1f $area] \
    cell_area_with_spares_um2 [format %.1f [expr {$area + $spare_area}]] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
    utilization_with_spares_pct [format %.1f [expr {100.0 * ($area + $spare_area) / $core_area}]] \
    scan_flops $scan_flops \
    plain_flops $flops \
    taps $taps \
    macros $macros \
    slvt_pct [format %.1f [expr {100.0 * [dict get $by_vt SL] / $cells}]] \
    lvt_pct [format %.1f [expr {100.0 * [dict get $by_vt L] / $cells}]] \
    rvt_pct [format %.1f [expr {100.0 * [dict get $by_vt R] / $cells}]] \
    setup_wns_ps [format %.1f $setup_wns] \
    setup_tns_ps [format %.1f $setup_tns] \
    hold_wns_ps [format %.1f $hold_wns]] {
  puts $summary "$key $value"
  puts "placed: $key $value"
}
close $summary

# every endpoint timed; the spare flops and latch alone have no clock, since theirs is tied low
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -verbose}
set spare_clocks 0
set untimed {}
foreach line [split $unconstrained "\n"] {
  set text [string trim $line]
  if {$text eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $text]} {
    continue
  }
  if {[regexp {^spare_\w+/CLK$} $text]} {
    incr spare_clocks
    continue
  }
  lappend untimed $text
}
puts "placed: $spare_clocks unclocked spare registers of $spare_registers"
if {[llength $untimed] || $spare_clocks != $spare_registers} {
  puts $unconstrained
  lappend failures "unconstrained endpoints or unclocked registers"
}

# every macro placed and fixed, inside the core, on the grid, apart from the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other llx lly urx ury} $boxes {
    if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "placed checks: [llength $failures] failures"
}
puts "placed checks passed"
