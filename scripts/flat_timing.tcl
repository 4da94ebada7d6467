# SESSION
set started [clock milliseconds]
foreach name {CORNER KIT_DIR TOP_DESIGN TOP_NETLIST PARTITION_NETLIST PARTITION_SPEF SDC REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set corner $::env(CORNER)
set checks {SS {max setup} FF {min hold}}
if {![dict exists $checks $corner]} {
  error "flat timing: corner $corner is neither SS (setup) nor FF (hold)"
}
lassign [dict get $checks $corner] path_delay check_name

# A missing top SPEF is refused, unless the run asks to time the top on bare wires for development.
# Such a run is no measurement.
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set bare_top [expr {[info exists ::env(BARE_TOP)] && $::env(BARE_TOP) eq "1"}]
if {$top_spef eq "" && !$bare_top} {
  error "flat timing: TOP_SPEF is not set"
}
set reports $::env(REPORT_DIR)
file mkdir $reports
file delete $reports/summary.txt

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/settings.tcl
source $root/flow/common/kit.tcl

proc stamp {step} {
  puts [format "flat timing: %s at %.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# LIBERTY
# The same cell and macro views as the layout's own sessions, one corner. The partition is timed
# from its netlist, so its timing view is not read.
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [kit_file lib/$corner/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner [kit_file macros/$macro.lib]
}
stamp liberty

# NETLISTS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

set partitions {}
foreach instance [get_cells *] {
  if {![[$instance cell] is_leaf]} {
    lappend partitions [get_full_name $instance]
  }
}
if {![llength $partitions]} {
  error "flat timing: $::env(TOP_DESIGN) holds no partition instance"
}

# Only physical cells may stay without a timing view.
set physical [concat $tap_master $fill_cells]
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {![[$instance cell] is_leaf] || [$instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $instance ref_name]
  set allowed 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set allowed 1
      break
    }
  }
  if {!$allowed} {
    lappend black_boxes "[get_full_name $instance] ($master)"
  }
}
stamp netlists

# PARASITICS
# The top's SPEF goes first. A partition's port nets join the top net's network at the partition's
# pins, and a later top SPEF would replace that network and drop the partition's side of it.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_SPEF)
}
stamp parasitics

# CONSTRAINTS
# Read after the parasitics, so that the port budgets start from the extracted clock tree.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stamp constraints

# SLACK
set worst [sta::worst_slack_cmd $path_delay]
set total [sta::total_negative_slack_cmd $path_delay]
stamp timing

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 2

proc path_line {path_end} {
  format "%.1f %s %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

proc write_paths {file title path_ends} {
  set stream [open $file a]
  puts $stream "# $title"
  foreach path_end $path_ends {
    puts $stream "path [path_line $path_end]"
  }
  puts $stream ""
  close $stream
  sta::redirect_file_append_begin $file
  sta::report_path_ends $path_ends
  sta::redirect_file_end
}

# The partition instance that holds a pin or cell, or top.
proc level {name} {
  foreach instance $::partitions {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# FIVE WORST PATHS
set worst_paths [lrange [find_timing_paths -path_delay $path_delay -group_path_count 5 -sort_by_slack] 0 4]
file delete $reports/worst_paths.rpt
write_paths $reports/worst_paths.rpt "WORST $check_name PATHS" $worst_paths

# PARTITION BOUNDARY
# A path from one partition to another through the top counts in both directions.
set inputs {}
set outputs {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    switch [get_property $pin direction] {
      input {lappend inputs $pin}
      output {lappend outputs $pin}
    }
  }
}
file delete $reports/boundary.rpt
set crossing {}
foreach {direction title pins} [list into "INTO A PARTITION" $inputs out_of "OUT OF A PARTITION" $outputs] {
  set found [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1 -sort_by_slack]
  set found [lrange $found 0 0]
  write_paths $reports/boundary.rpt "WORST $check_name PATH $title" $found
  if {[llength $found]} {
    dict set crossing $direction [format %.1f [get_property [lindex $found 0] slack]]
  } else {
    dict set crossing $direction none
  }
}
stamp paths

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
  set unconstrained $count
} elseif {[string match -nocase *unconstrained* $text]} {
  error "flat timing: unparsed check_setup report: $text"
}
set stream [open $reports/unconstrained.rpt w]
puts $stream "# UNCONSTRAINED ENDPOINTS $unconstrained"
puts $stream [string trim $text]
close $stream

# PARASITIC ANNOTATION
# A driver without parasitics counts on its own level, unless nothing loads it. A load that its
# driver's network misses counts on the level that holds both, or on the boundary where they lie
# apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set stream [open $reports/annotation.rpt w]
puts $stream $text
close $stream

proc side {name} {
  expr {[level $name] eq "top" ? "top" : "partition"}
}

proc has_loads {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "flat timing: no pin $pin_name in the annotation report"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

set missing {drivers_top 0 drivers_partition 0 loads_top 0 loads_partition 0 loads_boundary 0}
set unloaded {}
set section ""
set headers 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section drivers
    set expected_drivers $count
    incr headers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set expected_partial $count
    set partial_drivers 0
    incr headers
  } elseif {[regexp {^  (\S+)$} $line -> pin] && $section eq "partial" && [info exists driver]} {
    if {[level $pin] eq [level $driver]} {
      dict incr missing loads_[side $pin]
    } else {
      dict incr missing loads_boundary
    }
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $section eq "drivers"} {
    if {[has_loads $pin]} {
      dict incr missing drivers_[side $pin]
    } else {
      lappend unloaded $pin
    }
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $section eq "partial"} {
    set driver $pin
    incr partial_drivers
  } elseif {[string trim $line] ne ""} {
    error "flat timing: unparsed annotation line: $line"
  }
}
if {$headers != 2
    || $expected_drivers != [dict get $missing drivers_top] + [dict get $missing drivers_partition]
                            + [llength $unloaded]
    || $expected_partial != $partial_drivers} {
  error "flat timing: the annotation report does not add up"
}
set stream [open $reports/annotation.rpt a]
puts $stream "# UNLOADED DRIVERS [llength $unloaded]"
puts $stream [join $unloaded \n]
close $stream
stamp annotation

# SUMMARY
# One line of key=value pairs, written last, so that a session that stops early leaves none.
set fields [list corner $corner check $check_name \
  worst_ps [picoseconds $worst] tns_ps [picoseconds $total] \
  into_partition_ps [dict get $crossing into] out_of_partition_ps [dict get $crossing out_of] \
  worst_paths [llength $worst_paths] unconstrained $unconstrained \
  unannotated_drivers_top [dict get $missing drivers_top] \
  unannotated_drivers_partition [dict get $missing drivers_partition] \
  unannotated_loads_top [dict get $missing loads_top] \
  unannotated_loads_partition [dict get $missing loads_partition] \
  unannotated_loads_boundary [dict get $missing loads_boundary] unloaded_drivers [llength $unloaded] \
  black_boxes [llength $black_boxes] partitions [join $partitions ,] \
  top_spef [expr {$top_spef eq "" ? "none" : "read"}] \
  seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]]
set stream [open $reports/black_boxes.rpt w]
puts $stream [join $black_boxes \n]
close $stream
set line [join [lmap {key value} $fields {string cat $key = $value}] " "]
set stream [open $reports/summary.txt w]
puts $stream $line
close $stream
puts "flat timing: $line"
