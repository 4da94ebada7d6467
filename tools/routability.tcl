# The router's routability check on a saved stage: it routes a copy and writes the crowded areas
# in the form of a marker report, which scripts/congestion_map.py draws.
set clock_tree_built 1
source flow/common/load.tcl
set routable [check_routability -report_file $results/reports/$::env(INPUT)_crowded.rpt]
puts "routability: $routable"
