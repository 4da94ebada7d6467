set clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl
set rules [platform_file rcx_patterns.rules]
set_extraction_rules_file $rules

# FILLERS
# Fillers and decaps go in ahead of detailed routing, so that the router sees their M1 shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $results/reports/5_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top \
  -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1

# A route that stalls on a few crowded spots ends at the time limit, and the markers it leaves are
# mended on the routed wires.
if {[router_violations $results/reports/5_route_drc.rpt] > 0} {
  mend_route
}

# REPAIR ON EXTRACTED WIRES
# The repair takes fillers out where it needs room, routes its changes and puts them back.
extract_parasitics -ext_model_file $rules -for_timing
report_stage 5_route_routed
unset_case_analysis [get_ports scan_en]
repair_on_routes $route_setup_margin $route_hold_margin $rules
set_case_analysis 0 [get_ports scan_en]

# CHECKS
# The repair's reroutes can leave a marker or a ring of wire, which the mending pass removes.
set violations [router_violations $results/reports/5_route_drc.rpt]
set faults [wiring_faults]
if {$violations > 0 || $faults > 0} {
  mend_route
  set violations [router_violations $results/reports/5_route_drc.rpt]
  set faults [wiring_faults]
}
set antennas [check_antennas -report_file $results/reports/5_route_antenna.rpt]
check_placement -verbose
write_db $results/5_route.odb
write_def $results/5_route.def

extract_parasitics -ext_model_file $rules -for_timing
report_stage 5_route
puts "route: $violations router violations, $antennas antenna violations, $faults wiring faults"
# A level may hand a few markers on to its ECO stage, which must end with none.
set marker_limit [expr {[info exists route_marker_limit] ? $route_marker_limit : 0}]
if {$violations > $marker_limit || $antennas > 0 || $faults > 0} {
  error "route: not clean"
}
