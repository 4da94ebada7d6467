set clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl
set rules [platform_file rcx_patterns.rules]
set_extraction_rules_file $rules

# FILL
# Routing leaves the rows filled, and a gap that a late repair opened is filled here.
filler_placement $fill_cells
global_connect

# FINAL CHECKS
# Every one of these must come out clean, or the stage fails after writing its reports.
set problems {}
check_placement -verbose
set violations [router_violations $results/reports/6_final_drc.rpt]
if {$violations} {
  lappend problems "$violations router violations"
}
set antennas [check_antennas -report_file $results/reports/6_final_antenna.rpt]
if {$antennas} {
  lappend problems "$antennas antenna violations"
}
set faults [wiring_faults]
if {$faults} {
  lappend problems "$faults wiring faults"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# OUTPUTS
# The database goes out ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern [concat $fill_cells $tap_master] {
      if {[string match $pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v
extract_parasitics -ext_model_file $rules -exact
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# TIMING
# An input that nothing reads (the top's fetch_addr[4:0], the offset within a block) is listed as
# an unconstrained endpoint once parasitics are read, and has no path to time.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
set unread {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [[$port getNet] getITermCount] == 0} {
    lappend unread $name
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unread]} {
  puts "finish: [llength $unread] inputs that nothing reads: $unread"
}
if {[llength $unconstrained] || ([string trim $report] ne "" && [llength $unread] == 0)} {
  puts $report
  lappend problems "unconstrained endpoints"
}
report_stage 6_final
report_check_types -violators -max_slew -max_capacitance -max_fanout > $results/reports/6_final_limits.rpt

if {[llength $problems]} {
  error "finish: [join $problems {, }]"
}
