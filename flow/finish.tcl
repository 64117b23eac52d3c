source flow/corners.tcl
source flow/load.tcl
open_routed_stage eco

# database and DEF ahead of extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog $build/final.v

read_extracted final
read_constraints
set reports $build/reports
foreach corner {ss ff} {
  report_checks -scene $corner -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -scene $corner -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/final_hold_$corner.rpt
  report_clock_skew -scene $corner -digits 1 > $reports/final_skew_$corner.rpt
}

# slew at every input pin of the clock network: tree cells, clock gates and registers, the
# worst of both corners for the record; the limit is held at the typical corner after this stage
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

set summary [open $reports/final_summary.txt w]
foreach {key value} [list \
    setup_wns_ps [format %.1f [sta::worst_slack -max]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]] \
    clock_pins $pins \
    clock_slew_ps [format %.1f $worst] \
    clock_slew_pin $worst_pin \
    slew_misses [sta::max_slew_violation_count] \
    load_misses [sta::max_capacitance_violation_count] \
    router_markers [route_markers $reports/eco_drc.rpt]] {
  puts $summary "$key $value"
  puts "final: $key $value"
}
close $summary

# the database was saved ahead of these checks, so a miss takes it away again and make
# does not take the stage as built
proc refuse {message} {
  file delete -force $::build/final.odb $::build/final.def $::build/final.v
  error "final: $message"
}
if {[route_markers $reports/eco_drc.rpt]} {
  refuse "the router left [route_markers $reports/eco_drc.rpt] markers"
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
  refuse "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load limits missed"
}
