# Clock gates go to the middle of the registers that they clock, ahead of legalization.
proc place_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::clock_gate_master [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      incr moved
    }
  }
  puts "place: $moved clock gates moved to their registers"
}

file mkdir $results/reports
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
if {[info procs place_port_registers] ne ""} {
  place_port_registers
}
source flow/common/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
if {[info procs place_port_registers] ne ""} {
  place_port_registers
}
place_clock_gates

# REPAIR AND LEGALIZATION
# The functional SDC holds scan_en low, and the repair leaves a net under case analysis alone. The
# case is lifted for the repair so that scan_en gets its buffer tree, then set again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set report [open $results/reports/3_place.rpt w]
puts $report [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $results/reports/3_place_setup.rpt
report_design_area

# PLACED CHECKS
# Every endpoint must be constrained and every supply pin joined, or the stage fails here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts $unconstrained
  error "place: unconstrained endpoints"
}

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "place: [llength $unconnected] supply pins unconnected, such as [lindex $unconnected 0]"
}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
