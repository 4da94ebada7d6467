# SESSION
set started [clock milliseconds]
foreach name {CORNER KIT_DIR TOP_DESIGN TOP_NETLIST TOP_SPEF SDC CLOCKS REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock arrivals: $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "clock arrivals: corner $corner is none of SS, TT and FF"
}
set partition_libs [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}]
foreach file [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC) $partition_libs] {
  if {![file isfile $file]} {
    error "clock arrivals: $file is missing"
  }
}
set reports $::env(REPORT_DIR)
file mkdir $reports
file delete $reports/summary.txt

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/settings.tcl
source $root/flow/common/kit.tcl

proc stamp {step} {
  puts [format "clock arrivals: %s at %.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# LIBERTY
# One corner a session, since the views of several corners mix in one.
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [kit_file lib/$corner/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
  }
}
set skip $macro_masters
foreach macro $macro_masters {
  read_liberty -corner $corner [kit_file macros/$macro.lib]
}
foreach file $partition_libs {
  set known [lmap library [get_libs *] {get_name $library}]
  read_liberty -corner $corner $file
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      foreach cell [get_lib_cells [get_name $library]/*] {
        lappend skip [get_name $cell]
      }
    }
  }
}
stamp liberty

# NETLIST AND PARASITICS
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
read_spef $::env(TOP_SPEF)
stamp parasitics

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "clock arrivals: $::env(SDC) does not source the sign-off's sdc.tcl"
}
stamp constraints

# LATENCIES
# The sign-off's own measure: the active edge midway between early and late, clock gates left out.
set latencies [::clock_arrival::latencies $skip]
stamp latencies

# PORT PATHS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port held by case analysis (scan_en in the functional mode) starts no timed path.
set data_inputs {}
set constant_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant_inputs $name
    continue
  }
  lappend data_inputs $port
}
if {![llength $data_inputs]} {
  error "clock arrivals: no input port other than clocks and constants"
}
set reached {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
set starting {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  dict set starting [get_full_name $pin] 1
}
stamp fanout

proc skipped {instance} {
  if {[get_property $instance ref_name] in $::skip} {
    return 1
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# CLOCKS
set fields [list corner $corner clocks [join $::env(CLOCKS) ,] \
  constant_inputs [expr {[llength $constant_inputs] ? [join $constant_inputs ,] : "none"}]]
set stream [open $reports/port_registers.rpt w]
foreach name $::env(CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "clock arrivals: no clock $name in $::env(SDC)"
  }
  if {![dict exists $latencies $name]} {
    error "clock arrivals: $name reaches no register with an arrival"
  }
  set sinks [dict get $latencies $name]
  set times {}
  dict for {pin corners} $sinks {
    if {![dict exists $corners $corner]} {
      error "clock arrivals: [get_full_name $pin] has no arrival at $corner"
    }
    lappend times [dict get $corners $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set period [$clock period]
  set bound 30e-12

  # Registers on port paths
  set ports {}
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    if {[dict exists $reached [get_full_name $pin]]} {
      dict set ports [get_full_name [$pin instance]] in 1
    }
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $starting [get_full_name $pin]]} {
      dict set ports [get_full_name [$pin instance]] out 1
    }
  }
  set async_only 0
  foreach pin [all_registers -clock $clock -edge_triggered -async_pins] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $reached [get_full_name $pin]] && ![dict exists $ports $instance]} {
      incr async_only
      dict set ports $instance {}
    }
  }

  set rows {}
  set no_arrival {}
  set skipped_ports 0
  dict for {instance_name sides} $ports {
    if {![dict size $sides]} {
      continue
    }
    set instance [get_cells $instance_name]
    if {[skipped $instance]} {
      incr skipped_ports
      continue
    }
    set pin ""
    foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
      if {[dict exists $sinks $candidate]} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      lappend no_arrival $instance_name
      continue
    }
    set master [get_property $instance ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
      error "clock arrivals: port register $instance_name is a $master, which is no standard cell"
    }
    set time [dict get $sinks $pin $corner]
    lappend rows [list [expr {abs($time - $mean)}] [expr {$time - $mean}] $time [get_full_name $pin] $master \
      [join [dict keys $sides] +]]
  }
  if {![llength $rows]} {
    error "clock arrivals: no port register of $name has an arrival"
  }
  set rows [lsort -real -decreasing -index 0 [lsort -index 3 $rows]]
  lassign [lindex $rows 0] gap worst_gap worst_time worst_pin
  set result [expr {$gap <= $bound ? "pass" : "fail"}]

  puts $stream "# $name AT $corner"
  puts $stream "mean [picoseconds $mean] ps over [dict size $sinks] register clock pins, period [picoseconds $period] ps, bound [picoseconds $bound] ps"
  puts $stream "port registers [llength $rows], reached through asynchronous pins only $async_only, without arrival [llength $no_arrival]"
  puts $stream [format "%10s %10s  %-6s %-28s %s" gap_ps arrival_ps ports master clock_pin]
  foreach row [lrange $rows 0 19] {
    lassign $row gap_size offset time pin master sides
    puts $stream [format "%10s %10s  %-6s %-28s %s" [picoseconds $offset] [picoseconds $time] $sides $master $pin]
  }
  foreach instance $no_arrival {
    puts $stream "no arrival: $instance"
  }
  puts $stream ""

  lappend fields ${name}_period_ps [picoseconds $period] ${name}_sinks [dict size $sinks] \
    ${name}_mean_ps [picoseconds $mean] ${name}_port_registers [llength $rows] \
    ${name}_async_only $async_only ${name}_skipped_ports $skipped_ports ${name}_no_arrival [llength $no_arrival] \
    ${name}_worst_gap_ps [picoseconds $worst_gap] ${name}_worst_pin $worst_pin \
    ${name}_bound_ps [picoseconds $bound] ${name}_margin_ps [picoseconds [expr {$bound - $gap}]] \
    ${name}_result $result
}
close $stream
stamp ports

# CLOCK PIN SLEW
# Judged at the typical corner, on every register and clock gate clock pin of each clock.
if {$corner eq "TT"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  set stream [open $reports/clock_slew.rpt w]
  foreach name $::env(CLOCKS) {
    set clock [get_clocks $name]
    set pins [all_registers -clock $clock -clock_pins]
    foreach gate $gates {
      foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[sta::is_clock $pin] && $clock in [get_property $pin clocks]} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      error "clock arrivals: $name reaches no clock pin"
    }
    set slews {}
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "clock arrivals: unparsed slew '$slew' at [get_full_name $pin]"
      }
      lappend slews [list [sta::time_ui_sta $slew] [get_full_name $pin] [get_property [$pin instance] ref_name]]
    }
    set slews [lsort -real -decreasing -index 0 [lsort -index 1 $slews]]
    lassign [lindex $slews 0] worst_slew slew_pin
    puts $stream "# $name CLOCK PIN SLEW AT TT"
    puts $stream "clock pins [llength $slews], bound 60 ps"
    foreach row [lrange $slews 0 19] {
      lassign $row slew pin master
      puts $stream [format "%10s  %-28s %s" [picoseconds $slew] $master $pin]
    }
    puts $stream ""
    lappend fields ${name}_slew_ps [picoseconds $worst_slew] ${name}_slew_pin $slew_pin \
      ${name}_slew_pins [llength $slews] ${name}_slew_bound_ps 60.00 \
      ${name}_slew_result [expr {$worst_slew <= 60e-12 ? "pass" : "fail"}]
  }
  close $stream
  stamp slew
}

# SUMMARY
# One line of key=value pairs, written last, so that a session that stops early leaves none.
lappend fields seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
set line [join [lmap {key value} $fields {string cat $key = $value}] " "]
set stream [open $reports/summary.txt w]
puts $stream $line
close $stream
puts "clock arrivals: $line"
