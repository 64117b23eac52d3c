source flow/load.tcl

# the routed database at the typical corner alone, where sign-off holds clock slew to its limit
set ::clock_tree_built 1
read_db $build/final.odb
read_spef $build/final.spef
read_constraints

set worst 0.0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set limit [setting finish clock_slew_limit]
set report [open $build/reports/clock_slew_tt.txt w]
puts $report "clock_pins $pins"
puts $report "clock_slew_tt_ps [format %.1f $worst]"
puts $report "clock_slew_tt_pin $worst_pin"
puts $report "clock_slew_limit_ps $limit"
close $report
puts [format "clock slew: %.1f ps at %s over %d clock pins at the typical corner, limit %s ps" $worst $worst_pin $pins $limit]
if {$pins == 0 || $worst > $limit} {
  file delete $build/reports/clock_slew_tt.txt
  error "clock slew: [format %.1f $worst] ps at $worst_pin is over $limit ps"
}
