# SESSION
set started [clock milliseconds]
foreach name {CORNER KIT_DIR SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port slack: $name is not set"
  }
}
set corner $::env(CORNER)
set model [expr {[info exists ::env(MODEL)] && $::env(MODEL) ne ""}]
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/settings.tcl
source $root/flow/common/kit.tcl
file delete $::env(REPORT)

proc stamp {step} {
  puts [format "port slack: %s at %.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# PORT GROUPS
# name, direction and ports; every port of the top lies in exactly one group or in untimed.
set groups {
  fetch    in  {fetch_*}
  exe      in  {exe_*}
  flush    in  {flush_*}
  ring_in  in  {ring_si ring_se ring_upd}
  scan_in  in  {scan_in*}
  resets   in  {core_rst_n ring_rst_n}
  pred     out {pred_*}
  ring_out out {ring_so}
  scan_out out {scan_out*}
}
set untimed {core_clk ring_clk scan_en}

# LIBERTY
# The kit's views are read in both sessions, since the constraints name the macros' library cells.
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

# NETLISTS AND PARASITICS
# The model is timed inside a wrapper whose ports carry the top's own names. The flat design is read
# as flat timing reads it, the top's SPEF ahead of the partitions'.
if {$model} {
  read_liberty -corner $corner $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_DESIGN)
} else {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP_DESIGN)
  read_spef $::env(TOP_SPEF)
  foreach instance [get_cells *] {
    if {![[$instance cell] is_leaf]} {
      read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
    }
  }
}
stamp netlists

# BUDGETS AT THE MODEL'S CLOCK PIN
# The constraints count each budget from the register nearest the mean clock arrival, which the
# wrapper does not hold. Each port delay is moved by that register's arrival as the views session
# measured it, late for -max and early for -min as OpenSTA takes a reference pin: an input arrives
# that much later, and an output is required that much later.
if {$model} {
  set arrivals {}
  set stream [open $::env(ARRIVALS)]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 4} {
      error "port slack: unparsed arrival line: $line"
    }
    lassign $line clock pin early late
    dict set arrivals $clock [dict create early $early late $late]
  }
  close $stream

  proc shifted_delay {direction words} {
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    if {"-max" in $words && "-min" ni $words} {
      set side max
    } elseif {"-min" in $words && "-max" ni $words} {
      set side min
    } else {
      error "port slack: a port delay without exactly one of -max and -min: $words"
    }
    if {![dict exists $::arrivals $clock]} {
      error "port slack: no reference arrival of clock '$clock'"
    }
    set arrival [dict get $::arrivals $clock [dict get {max late min early} $side]]
    set offset [expr {$direction eq "in" ? $arrival : -$arrival}]
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in {-clock -reference_pin}} {
        incr index
      } elseif {[string is double -strict $word]} {
        return [lreplace $words $index $index [expr {$word + $offset}]]
      }
    }
    error "port slack: no delay value in: $words"
  }
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} {
    sdc_set_input_delay {*}[shifted_delay in $args]
  }
  proc set_output_delay {args} {
    sdc_set_output_delay {*}[shifted_delay out $args]
  }
}

# ONE REFERENCE FOR BOTH SESSIONS
# In the flat design the mean clock arrival counts the partitions' registers too, so the constraints
# would pick another register than the views session, which sees the partitions as views, as the
# sign-off does. Given that session's arrivals (REFERENCES), the flat session counts each budget from
# the same register.
set references {}
if {!$model && [info exists ::env(REFERENCES)] && $::env(REFERENCES) ne ""} {
  set stream [open $::env(REFERENCES)]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 4} {
      error "port slack: unparsed reference line: $line"
    }
    lassign $line clock pin_name early late
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "port slack: reference pin $pin_name of $clock is not in the flat design"
    }
    dict set references $clock $pin
  }
  close $stream

  proc referenced_delay {words} {
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "port slack: a port delay without a reference pin: $words"
    }
    if {![dict exists $::references $clock]} {
      error "port slack: no reference pin of clock '$clock'"
    }
    return [lreplace $words [expr {$at + 1}] [expr {$at + 1}] [dict get $::references $clock]]
  }
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} {
    sdc_set_input_delay {*}[referenced_delay $args]
  }
  proc set_output_delay {args} {
    sdc_set_output_delay {*}[referenced_delay $args]
  }
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stamp constraints

# COVERAGE OF THE PORTS
set grouped {}
foreach {name direction patterns} $groups {
  foreach port [get_ports $patterns] {
    dict lappend grouped [get_full_name $port] $name
  }
}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set count [expr {$port_name in $untimed}]
  if {[dict exists $grouped $port_name]} {
    incr count [llength [dict get $grouped $port_name]]
  }
  if {$count != 1} {
    error "port slack: port $port_name lies in $count groups"
  }
}

# REFERENCE ARRIVALS
# The register that the constraints took for each clock's mean arrival, with its early and late
# arrival; the wrapper has none.
set lines {}
if {!$model} {
  set chosen {}
  if {[dict size $references]} {
    dict for {clock pin} $references {
      dict set chosen $clock,[get_full_name $pin] $pin
    }
  } else {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      dict set chosen $key $::clock_arrival::chosen($key)
    }
  }
  foreach key [lsort [dict keys $chosen]] {
    lassign [split $key ,] clock label
    sta::redirect_string_begin
    report_arrival -digits 3 [dict get $chosen $key]
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "port slack: no rising arrival of $clock at $label: $text"
    }
    lappend lines [list reference $clock $label $early $late]
  }
}

# WORST SLACK A GROUP
proc worst_path {direction patterns path_delay file title} {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set found [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    return none
  }
  set path_end [lindex $found 0]
  set stream [open $file a]
  puts $stream "# $title"
  close $stream
  sta::redirect_file_append_begin $file
  sta::report_path_ends [list $path_end]
  sta::redirect_file_end
  return [list [format %.1f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 1 1 1 0 0
sta::set_report_path_digits 2
set paths $::env(REPORT).paths
file delete $paths
foreach {name direction patterns} $groups {
  set line [list group $name $direction [llength [get_ports $patterns]]]
  foreach {check path_delay} {setup max hold min} {
    set worst [worst_path $direction $patterns $path_delay $paths "$name $check"]
    if {$worst eq "none"} {
      lappend line $check none - -
    } else {
      lappend line $check {*}$worst
    }
  }
  lappend lines $line
}
stamp paths

# REPORT
# Written last, so that a session that stops early leaves none.
lappend lines [list end corner $corner seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]]
set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
