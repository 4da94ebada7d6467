# STAGE REPORT
# Slack by corner, clock latency and skew, and area, one line a figure, for the run records.
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc report_stage {stage} {
  set report [open $::results/reports/$stage.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side name} {max setup min hold} {
      puts $report "${name}_wns_${corner}_ps [picoseconds [expr {min(0.0, [sta::worst_slack_scene $scene $side])}]]"
      puts $report "${name}_worst_slack_${corner}_ps [picoseconds [sta::worst_slack_scene $scene $side]]"
      puts $report "${name}_tns_${corner}_ps [picoseconds [sta::total_negative_slack_scene_cmd $scene $side]]"
    }
  }
  dict for {clock figures} [clock_figures] {
    puts $report [format "clock_latency_%s_ps %.1f" $clock [lindex $figures 0]]
    puts $report [format "clock_spread_%s_ps %.1f" $clock [lindex $figures 1]]
  }
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  puts $report [format "cell_area_um2 %.1f" $area]
  puts $report "cells $cells"
  close $report
  puts [exec cat $::results/reports/$stage.rpt]

  save_report ${stage}_setup {report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout}}
  save_report ${stage}_hold {report_checks -path_delay min -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded}
  save_report ${stage}_clock {report_clock_skew; report_clock_latency}
}

proc save_report {name command} {
  with_output_to_variable text $command
  set stream [open $::results/reports/$name.rpt w]
  puts $stream $text
  close $stream
}

# Latest late arrival and spread of late arrivals at the register clock pins of each clock, over
# every corner; macros are left out.
proc clock_figures {} {
  set found {}
  foreach scene [sta::scenes] {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
      if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        dict lappend arrivals $clock $late
      }
    }
    dict for {clock times} $arrivals {
      set latest [tcl::mathfunc::max {*}$times]
      set spread [expr {$latest - [tcl::mathfunc::min {*}$times]}]
      if {![dict exists $found $clock] || [lindex [dict get $found $clock] 0] < $latest} {
        dict set found $clock [list $latest $spread]
      }
    }
  }
  return $found
}

# Steps that use the router's own commands (router_violations, mend_route, wiring_faults,
# repair_on_routes, build_clock_tree).
source $::env(LAYOUT_STEPS)
