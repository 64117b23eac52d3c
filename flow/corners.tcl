# slow and fast corners in one session: setup repair reads the one, hold repair the other
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat $::env(FLOW_LIBS_[string toupper $corner]) $::env(FLOW_MACRO_LIBS_[string toupper $corner])] {
    read_liberty -corner $corner $lib
  }
}

# a stage behind the tree: the fast library lacks a few arcs of the slow one, which the
# first timing update reports (STA-1122), so that update comes before the constraints,
# which must read cleanly, and the port budgets then count from the built tree
proc open_routed_stage {stage} {
  set ::clock_tree_built 1
  read_db $::build/$stage.odb
  sta::worst_slack -max
  read_constraints
}

# extracted wires for both corners: the kit has one set of rules
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $::build/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/$name.spef
  }
}

# markers that the router left in its report
proc route_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# hold repair may use the kit's delay cells, which the flow bars elsewhere with the other
# narrow cells: a delay cell gives about three buffers' delay in one cell
proc repair_hold {margin} {
  set cells [get_lib_cells [setting routing hold_cells]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}
