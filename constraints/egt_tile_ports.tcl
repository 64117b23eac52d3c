source /opt/signoff/sdc.tcl

# drivers and loads; the timing views are written without drivers, since a view
# would count the clock port's driver into every arc
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# a register in the spine beside the tile drives every input and captures every
# output, and the tile registers them at its edge, so each side takes half the period
set core [at_mean_arrival core_clk]
set budget [expr {0.5 * $core_period}]

set inputs [get_ports {rst_n hit_valid hit_data* cluster_valid cluster_data* scan_en scan_in*}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {result_valid result_data* scan_out*}]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
