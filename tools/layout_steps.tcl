# laypnr's own commands that the stage scripts in flow/ use, each behind a procedure of the
# project's, so that those scripts keep to OpenROAD's commands. tools/pnr.mk hands this file to
# every stage as LAYOUT_STEPS, and flow/common/report.tcl sources it.

# Markers that the router's checker finds on the routed design, written to a file.
proc router_violations {file} {
  file delete $file
  detailed_route -check_only -output_drc $file
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Mends the markers left on a routed design and opens rings of wire.
proc mend_route {} {
  finish_route -verbose
}

# Opens, dead ends, rings and joints by metal alone.
proc wiring_faults {} {
  return [check_wiring]
}

# Setup and hold repair on the extracted routes, which routes its own changes.
proc repair_on_routes {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# The clock tree, with its skew bounded; unbounded, the builder spends skew on timing.
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}
