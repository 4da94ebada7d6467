# SLVT SHARE OF THE ROUTED TOP
# The requirements allow SLVT in at most 25% of the cells. The top's repairs after placement take
# SLVT wherever a path misses, and leave it on paths that later gained slack: on run r24's routed top
# (make at 8a71944) 39,103 of 124,792 logic cells were SLVT (31.3%), against 13.8% at placement.
# This stage gives SLVT cells with the most setup slack their LVT twin, which has the same layout
# and pins, so the routes stand. Clock tree cells, clock gates and registers keep their flavour, so
# the tree's arrivals do not move. A round swaps cells whose output pins have at least
# vt_slack_floor of setup slack at SS, most slack first, up to the count that brings the share to
# vt_share_target. A swap is taken back where its round loses any worst setup slack (on the paths
# that show it), adds a slew or load violator, or takes a pin of the cell's output net
# over vt_slew_bound, which keeps the sign-off's 320 ps slew limit in hand (run r24: 310.4 ps at
# worst, on a net whose driver is not SLVT).
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl

set vt_share_target   0.24    ;# share of logic cells that may stay SLVT: the limit less a point in hand
set vt_slack_floors   {150 100 70 50 35}   ;# ps of setup slack that a swapped cell's pins keep, a round each
set vt_round_limit    4000    ;# most cells a round swaps
set vt_slew_bound     270     ;# ps at SS on any pin of a swapped cell's output net

set rules [platform_file rcx_patterns.rules]
set block [ord::get_db_block]
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $rules -for_timing
report_stage 5_3_vt_before

# Logic cells by flavour, counted as scripts/check_slvt.py counts them.
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0 SRAM 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc slvt_share {} {
  set counts [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [list [dict get $counts SL] $total]
}

# Cells that may change flavour: SLVT logic outside the clock tree, each with its LVT twin.
proc vt_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|DHL|DLL|ICG)} $name]} {
      continue
    }
    set clocked 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getName]
      }
    }
    if {$clocked || ![llength $outputs]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${stem}_ASAP7_75t_L] 0]
    if {$twin eq "" || [get_property $twin dont_use]} {
      continue
    }
    set pins [get_pins $outputs]
    if {[llength [get_property -quiet [lindex $pins 0] clocks]]} {
      continue
    }
    lappend found [list [$inst getName] [get_property $twin name] $name $outputs]
  }
  return $found
}

# Worst slew at SS over the pins of a cell's output nets, in ps (get_property gives the SDC's units).
proc output_net_slew {outputs} {
  set worst 0.0
  foreach pin $outputs {
    foreach net_pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
      set slew [get_property $net_pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Worst setup slack over a cell's output pins, in ps.
proc output_slack {outputs} {
  set worst 1e9
  foreach pin $outputs {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# Cells of the swapped set on the worst setup paths below floor (ps, the SDC's units) or on their nets.
proc swapped_on_paths {swapped floor} {
  set on {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $floor -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      # the path's own cells, and the cells that load its nets, whose pins' capacitance changed
      foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
        set cell [get_full_name [get_cells -of_objects $net_pin]]
        if {[dict exists $swapped $cell]} {
          dict set on $cell 1
        }
      }
    }
  }
  return [dict keys $on]
}

proc driver_of {pin_name} {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

lassign [slvt_share] slvt total
set target [expr {int(floor($vt_share_target * $total))}]
set setup_floor [expr {[worst max] - 0.05}]   ;# the swaps may not lose worst setup slack
set hold_floor [expr {min([worst min], $route_hold_margin)}]
set slews_before [violators -max_slew]
set loads_before [violators -max_capacitance]
puts [format "vt_share: %d of %d logic cells SLVT (%.1f%%), target %d; setup floor %.1f ps, hold floor %.1f ps,\
  %d slew and %d load violators" $slvt $total [expr {100.0 * $slvt / $total}] $target $setup_floor $hold_floor \
  [llength $slews_before] [llength $loads_before]]

set kept_total 0
set barred {}    ;# cells taken back once, which later rounds leave alone
foreach floor $vt_slack_floors {
  lassign [slvt_share] slvt total
  set needed [expr {$slvt - $target}]
  if {$needed <= 0} {
    break
  }
  set ranked {}
  foreach candidate [vt_candidates] {
    lassign $candidate name twin master outputs
    set slack [output_slack $outputs]
    if {$slack >= $floor && ![dict exists $barred $name]} {
      lappend ranked [list $slack $name $twin $master $outputs]
    }
  }
  set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($needed, $vt_round_limit) - 1}]]
  set swapped {}
  set outputs_of {}
  foreach row $ranked {
    lassign $row slack name twin master outputs
    replace_cell [get_cells $name] $twin
    dict set swapped $name $master
    dict set outputs_of $name $outputs
  }
  # Take back swaps on the paths that fall below the floors, and the drivers of new violators.
  set back {}
  for {set pass 1} {$pass <= 20} {incr pass} {
    set undo {}
    if {$pass == 1} {
      dict for {name outputs} $outputs_of {
        if {[output_net_slew $outputs] > $vt_slew_bound} {
          lappend undo $name
        }
      }
    }
    if {[worst max] < $setup_floor} {
      lappend undo {*}[swapped_on_paths $swapped $setup_floor]
    }
    foreach {check before} [list -max_slew $slews_before -max_capacitance $loads_before] {
      foreach pin [violators $check] {
        if {$pin ni $before} {
          set driver [driver_of $pin]
          if {[dict exists $swapped $driver]} {
            lappend undo $driver
          }
        }
      }
    }
    set undo [lsort -unique $undo]
    if {![llength $undo]} {
      break
    }
    foreach name $undo {
      replace_cell [get_cells $name] [dict get $swapped $name]
      dict unset swapped $name
      dict set barred $name 1
      lappend back $name
    }
  }
  set setup [worst max]
  set hold [worst min]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "vt_share: round at %s ps leaves setup %.1f ps and hold %.1f ps against floors %.1f and %.1f ps" \
      $floor $setup $hold $setup_floor $hold_floor]
  }
  incr kept_total [dict size $swapped]
  lassign [slvt_share] slvt total
  puts [format "vt_share: round at %s ps: %d swapped, %d taken back; %d SLVT (%.2f%%), setup %.1f ps, hold %.1f ps" \
    $floor [expr {[dict size $swapped] + [llength $back]}] [llength $back] $slvt [expr {100.0 * $slvt / $total}] \
    $setup $hold]
}

lassign [slvt_share] slvt total
set share [expr {100.0 * $slvt / $total}]
puts [format "vt_share: %d cells now LVT; %d of %d logic cells SLVT, %.2f%%" $kept_total $slvt $total $share]
if {$slvt > 0.25 * $total} {
  error [format "vt_share: %.2f%% SLVT is over the requirements' 25%%" $share]
}

# Fillers follow the new flavours beside them.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results/5_3_vt.odb
report_stage 5_3_vt
