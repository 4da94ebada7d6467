# INPUT BUFFERS AT THE PINS
# A hardened partition puts a buffer beside each input pin, so that the top's driver sees the pin
# and a short wire whatever the logic inside needs. The repairs of the tree stage (4_cts) can take
# such a buffer out and buffer the net again near its loads: three inputs of release 1.1's layout
# (run r18) and ten of release 1.2's first one (run r21) ended 40 to 104 um from their loads, and a
# far pin loaded up to 18 fF in the partition's timing view against 0.86 fF, which broke the top's
# slew limit at the slow corner. This stage runs on the routed partition: every data input whose
# farthest load lies more than port_reach from its pin gets one buffer at the pin; only the new
# buffers are placed, and only the nets they split are routed again. Clock inputs are left out, and
# so is scan_en, which placement gave a buffer tree.
#
# With CHECK_ONLY=1 the stage only lists such inputs, and fails if there is one.
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl
set rules [platform_file rcx_patterns.rules]
set_extraction_rules_file $rules

# Release 1.0's partition had no data input whose load lay further than 19.0 um from its pin
# (tr_value[101]), and its largest data pin load in the slow view was 4.7 fF.
set port_reach 20.0
set port_buffer_cell BUFx3_ASAP7_75t_SL   ;# the cell that the release's port buffering chose
set held_ports {scan_en}

set block [ord::get_db_block]

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Data inputs whose farthest signal load lies more than reach (um) from the pin, as
# {name distance} pairs.
proc far_inputs {reach} {
  set skipped [concat [clock_ports] $::held_ports]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $skipped} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    set distance [ord::dbu_to_microns $farthest]
    if {$distance > $reach} {
      lappend found [list [$bterm getName] $distance]
    }
  }
  return $found
}

proc describe {ports} {
  return [join [lmap port $ports {format "%s %.1f um" {*}$port}] ", "]
}

set far [far_inputs $port_reach]
puts "port_buffers: [llength $far] data inputs with a load more than $port_reach um from the pin: [describe $far]"
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)} {
  if {[llength $far]} {
    error "port_buffers: [llength $far] data inputs without a buffer near the pin"
  }
  exit 0
}

# BUFFERS
# Each buffer goes to the pin, pulled inside the core; legalisation moves only the new cells, since
# every other cell is locked for it, and the fillers come out first to leave free sites.
remove_fillers
set core [$block getCoreArea]
set new_cells {}
set touched {}
foreach port $far {
  set bterm [$block findBTerm [lindex $port 0]]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  lappend touched [$net getName]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_input -net_name eco_input_net]
  set inst [$block findInst [get_full_name $buffer]]
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set cell_net [$iterm getNet]
    if {$cell_net ne "NULL" && [$cell_net getSigType] eq "SIGNAL"} {
      lappend touched [$cell_net getName]
    }
  }
}
set touched [lsort -unique $touched]
puts "port_buffers: [llength $new_cells] buffers: [lmap inst $new_cells {$inst getName}]"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "port_buffers: %s at (%.3f, %.3f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE
# Only the split nets lose their wires; the router then connects them again.
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $results/reports/5_2_ports_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top \
  -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
if {[router_violations $results/reports/5_2_ports_drc.rpt] > 0} {
  mend_route
}

# CHECKS
set violations [router_violations $results/reports/5_2_ports_drc.rpt]
set faults [wiring_faults]
set antennas [check_antennas -report_file $results/reports/5_2_ports_antenna.rpt]
set left [far_inputs $port_reach]
write_db $results/5_2_ports.odb
write_def $results/5_2_ports.def

extract_parasitics -ext_model_file $rules -for_timing
report_stage 5_2_ports
puts "port_buffers: $violations router violations, $antennas antenna violations, $faults wiring faults,\
  [llength $left] far inputs left"
if {$violations > 0 || $antennas > 0 || $faults > 0 || [llength $left] > 0} {
  error "port_buffers: not clean"
}
