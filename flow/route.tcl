source flow/corners.tcl
source flow/load.tcl
open_routed_stage cts
set_wire_rc -clock -layer [setting cts clock_wire_layer]

set layers [setting routing signal_layers]
set_routing_layers -signal $layers -clock [setting routing clock_layers]
set_global_routing_layer_adjustment $layers [setting route layer_adjustment]
global_route -congestion_report_file $build/reports/route_congestion.rpt

# setup and hold again on the global routes, whose wires are longer than the placement's.
# The port budgets count from the register nearest the mean clock arrival, which is picked
# when the constraints are read: read before any wires were estimated, they took a pin that
# the routed tree reaches early, and hold repair padded every input for the difference
estimate_parasitics -global_routing
read_constraints
# registers keep the drives that the tree stage allowed
if {[dict exists $::settings cts register_dont_use]} {
  set_dont_use [get_lib_cells [setting cts register_dont_use]]
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# the finish of the repair sizes every cell together before detailed routing; at the top it once
# added 8,698 buffers there and left -45 ps where its own rows had reached +31 ps
repair_timing -setup -setup_margin [setting route setup_margin] -skip_last_gasp
repair_hold [setting route hold_margin]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the technology has no antenna rules, so this finds nothing today and stays for a kit that has them
repair_antennas

# every row filled before the wires are laid, since decaps added later can break spacing
filler_placement [setting route fill_cells]
global_connect
check_placement

lassign [split $layers -] bottom top
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

save_stage route
