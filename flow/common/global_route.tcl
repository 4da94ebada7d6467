set clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl

# Global routing fails the stage on overflow beyond the level's limit (none unless the level sets
# one), and so does a slack below the floor after repair, because detailed routing would not mend
# either. The DEF is written first, so that a failed route can still be looked at.
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# GLOBAL ROUTE
set congestion $results/reports/5_1_congestion.rpt
file delete $congestion
global_route -congestion_iterations $route_iterations -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_routed

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin

# The functional SDC holds scan_en low, and a net under case analysis has no slew, so the repairs
# after placement leave the scan enable tree alone. At the top it then ended up to 10% over the scan
# flops' slew limit once routed, in the crowded rows under the north port groups, where no repair
# after routing could place a buffer. Here it is repaired with a margin before detailed routing.
if {[info exists scan_enable_slew_margin]} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $scan_enable_slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion

# SETUP PASS
# Closing the repair reroutes the nets around the spots that it crowded, and at the top these
# detours cost about 130 ps of setup. A second repair on the new routes sizes cells and keeps the
# buffers and the logic, so that few wires move. The few ends that it leaves short of hold at the
# fast corner are repaired after detailed routing.
if {[info exists route_setup_pass] && $route_setup_pass} {
  estimate_parasitics -global_routing
  report_stage 5_1_global_repaired
  global_route -start_incremental
  if {[info exists ::env(SETUP_PASS_HOOK)]} {
    source $::env(SETUP_PASS_HOOK)
  } else {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  detailed_placement
  check_placement -verbose
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
}

# LEAKAGE
# Each repair resizes cells across the die, and takes many to SLVT on the way. This pass gives the
# slack beyond the margin back for power, which takes most of them back to LVT and RVT.
if {[info exists route_recover_power]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -recover_power $route_recover_power -setup_margin $route_setup_margin
  detailed_placement
  check_placement -verbose
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
}

# ANTENNAS
set antennas [check_antennas -report_file $results/reports/5_1_antenna.rpt]

estimate_parasitics -global_routing
report_stage 5_1_global
write_db $results/5_1_global.odb
write_def $results/5_1_global.def

set overflow [overflow_count $congestion]
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "global route: %d overflowing edges, %d antenna violations, worst setup slack %.1f ps" \
  $overflow $antennas $worst]
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
if {$overflow > $overflow_limit || $antennas > 0 || $worst < $route_slack_floor} {
  error "global route: not fit for detailed routing"
}
