# test mode reaches the reset bypasses from the second stages of its two
# synchronizers, found here by their register names; their flip-flops have only
# an inverted output (QN), which then holds the complement
proc hold_test_mode {value} {
  set registers [get_cells {u_test_mode_core.stage2_q* u_test_mode_axi.stage2_q*}]
  set pins [get_pins -of_objects $registers -filter "direction == output"]
  if {[llength $pins] != 2} {
    error "hold_test_mode: found [llength $pins] test mode synchronizer outputs, not 2"
  }
  foreach pin $pins {
    set level $value
    if {[string match */QN [get_full_name $pin]]} {
      set level [expr {!$value}]
    }
    # test mode is static within each mode: on in scan, off in operation
    set_case_analysis $level $pin
  }
}
