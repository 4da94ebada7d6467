source flow/common/load.tcl
source flow/common/report.tcl

# PORT BUFFERS
# A hardened block needs a buffer at every port that switches, so that the logic behind a pin does
# not depend on what drives or loads it at the top. scan_en is held by case analysis and keeps the
# buffer tree that placement gave it.
buffer_ports
detailed_placement

# TREE
# The SRAM clock pins stay on the net, since the builder balances them with the registers. Taken
# off and hung on the nearest leaf after the build, six of them landed on one small buffer and saw
# a clock slew of 1.4 ns.
build_clock_tree $clock_max_skew

# PORT BUDGETS
# With the tree built, the SDC's port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Hold is repaired with scan_en free, so that the shift paths between neighbouring flops get their
# delay too; functional mode holds it low again afterwards.
estimate_parasitics -placement
report_stage 4_cts_built
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_cts -out_file $results/reports/4_cts_tree.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
