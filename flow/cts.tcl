source flow/corners.tcl
source flow/load.tcl
open_stage placed

# the tree runs on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer [setting cts clock_wire_layer]
estimate_parasitics -placement

# one tree from the clock pin, skew bounded so that the tree does not trade it for slack,
# edges sharp enough for the clock slew limit at every corner. No bound on the distance
# between tree cells: at 20 um the tree was ten levels deep (242 to 262 ps). Copies of the
# clock gates took another 20 ps off but added a third to the clock power, so there are none
clock_tree_synthesis -root_buf [setting cts root_buffer] -buf_list [setting cts buffers] \
  -max_skew [setting cts max_skew] -max_slew [setting cts max_slew] \
  -sink_clustering_size [setting cts cluster_size] -sink_clustering_max_diameter [setting cts max_diameter] \
  -max_sink_slew [setting cts max_sink_slew]

# registers come down to the largest drive allowed once the tree stands, which was built
# on their placed sizes: resized before it, they gave a tree of 24 ps skew against 17 ps
if {[dict exists $::settings cts register_size]} {
  set resized 0
  set largest [setting cts register_size]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst isDoNotTouch]
        || ![regexp {^([A-Z]+)x(\d+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind drive flavour]
        || $kind eq "ICG" || $drive <= $largest} {
      continue
    }
    set smaller [[ord::get_db] findMaster ${kind}x$largest$flavour]
    if {$smaller ne "NULL"} {
      $inst swapMaster $smaller
      incr resized
    }
  }
  puts "registers: $resized set to drive $largest"
}

source flow/scan_restitch.tcl
restitch_scan_by_leaf

# port budgets now count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
if {[dict exists $::settings cts register_dont_use]} {
  set_dont_use [get_lib_cells [setting cts register_dont_use]]
}
set_wire_rc -clock -layer [setting cts clock_wire_layer]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# setup at the slow corner, then hold at the fast one with a margin for the routed wires
repair_timing -setup -setup_margin [setting cts setup_margin]
repair_hold [setting cts hold_margin]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

save_stage cts
