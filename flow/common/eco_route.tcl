# ECO ON THE ROUTED DESIGN
# Three kinds of repair, each routed at once: useful skew at clock gates and a last timing repair,
# where the routed design misses setup; supply via stacks taken out beside the router's markers; and
# nets routed again whose M1 patches break V0.M1.AUX.3.
#
# The router can enter a cell's M1 pin from two M2 tracks 36 nm apart, with a VIA12 on each and a
# short M1 jog between them. It then widens that jog with 7 nm M1 patches, and where such a patch
# lies beside one of the cell's own V0 cuts, the cut is no longer as wide as the M1 over it, which
# the kit's rule V0.M1.AUX.3 forbids. The nets that carry the pattern lose their wires here and are
# routed again, until none is left. On the top of run r14, 4 of its 1,087 nets with M1 patches had
# the pattern, 3 of them at the sign-off's V0.M1.AUX.3 markers; the partition has none.
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl
source flow/$::env(LEVEL)/eco_settings.tcl
source $::env(ECO_STEPS)

# Nets whose M1 carries a patch narrower than a wire at a VIA12 that has another VIA12 36 nm above
# or below it on the same column.
proc via_pair_nets {} {
  set found {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set vias {}
    set patches {}
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        if {[[$shape getTechVia] getName] eq "VIA12"} {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          dict set vias "$x,$y" 1
        }
      } elseif {[[$shape getTechLayer] getName] eq "M1"
                && [$shape xMax] - [$shape xMin] < 18 && [$shape yMax] - [$shape yMin] < 36} {
        lappend patches [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {![llength $patches]} {
      continue
    }
    dict for {point -} $vias {
      lassign [split $point ,] x y
      if {![dict exists $vias "$x,[expr {$y + 36}]"]} {
        continue
      }
      foreach patch $patches {
        lassign $patch x0 y0 x1 y1
        if {$x0 <= $x + 18 && $x1 >= $x - 18 && $y1 >= $y - 18 && $y0 <= $y + 54} {
          lappend found $net
          break
        }
      }
      if {[lindex $found end] eq $net} {
        break
      }
    }
  }
  return [lsort -unique $found]
}

# The upper VIA12 of each pair on a net, as {x y} in database units.
proc upper_pair_vias {net} {
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set vias {}
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia] && [[$shape getTechVia] getName] eq "VIA12"} {
      dict set vias "[expr {([$shape xMin] + [$shape xMax]) / 2}],[expr {([$shape yMin] + [$shape yMax]) / 2}]" 1
    }
  }
  set upper {}
  dict for {point -} $vias {
    lassign [split $point ,] x y
    if {[dict exists $vias "$x,[expr {$y - 36}]"]} {
      lappend upper [list $x $y]
    }
  }
  return $upper
}

set top [lindex [split $signal_layers -] 1]
set block [ord::get_db_block]
set rules [platform_file rcx_patterns.rules]
set_extraction_rules_file $rules

# Routes the nets whose pins changed or that lost their wires, with fillers out of the way, and
# the nets of every cell that the legalization moves to make room for new or moved cells.
proc route_again {nets report} {
  remove_fillers
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [$inst getLocation]
  }
  global_route -start_incremental
  detailed_placement
  set moved 0
  dict for {inst place} $places {
    if {[$inst getLocation] ne $place} {
      incr moved
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  puts "eco_route: [llength [lsort -unique $nets]] nets routed again, of them those of $moved cells that\
    the legalization moved"
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer $::top \
    -droute_end_iter 64 -droute_time_limit $::route_time_limit -verbose 1
  filler_placement $::fill_cells
  global_connect
}

# SUPPLY VIA STACKS
# The top's grid stacks VIA23, VIA34 and VIA45 from each M5 strap down to the rails on every row,
# and where the spine is crowded (beside the base table's east pair) the router left shorts between
# signal nets on the tracks next to those stacks, which routing their nets again did not clear (run
# r22). Each stack within eco_stack_reach of a marker is taken out, and the marker's nets routed
# again: on run r22's routed top (trial e5, run r23) the first round took out 27 stacks (81 vias)
# and left one marker, an M1 corner spacing at a cell's pin, and the second round moved that cell.
# Each rail stays fed by the straps' other stacks, on every row and at 4.32 um along it.
proc marker_boxes {file} {
  set markers {}
  set nets {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap word $sources {expr {[string match net:* $word] ? [string range $word 4 end] : [continue]}}]
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] $nets]
      set nets {}
    }
  }
  close $stream
  return $markers
}

proc supply_via_name {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getName]
}

proc open_supply_stacks {markers reach} {
  set centres {}
  set supplies [lmap net [[ord::get_db_block] getNets] \
    {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || ![string match VIA45* [supply_via_name $box]]} {
          continue
        }
        foreach marker $markers {
          lassign $marker x0 y0 x1 y1
          if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach
              && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
            dict set centres "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]" 1
            break
          }
        }
      }
    }
  }
  set removed 0
  foreach net $supplies {
    foreach swire [$net getSWires] {
      set doomed {}
      foreach box [$swire getWires] {
        if {![dict exists $centres "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"]} {
          continue
        }
        if {[$box isVia] && [regexp {^VIA(23|34|45)} [supply_via_name $box]]} {
          lappend doomed $box
        } elseif {![$box isVia] && [[$box getTechLayer] getName] in {M3 M4}
                  && [$box xMax] - [$box xMin] < 200 && [$box yMax] - [$box yMin] < 200} {
          # the grid's small pad (M3 under each VIA34) would be left floating
          lappend doomed $box
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "eco_route: [dict size $centres] supply via stacks ($removed vias and pads) taken out beside the markers"
  return [dict size $centres]
}

# A marker that no stack stands beside, or that a stack's removal left, lies on a cell's pin: the
# cells of the marker's nets whose outline holds it move two sites east (the placement legalizes
# them), and all their nets are routed again.
proc shift_marker_cells {markers} {
  set block [ord::get_db_block]
  set step [expr {2 * [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]}]
  set nets {}
  set moved {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 names
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[$inst getName] in $moved || [[$inst getMaster] isBlock] || [$inst isFixed]
            || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + $step}] $bottom
        lappend moved [$inst getName]
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  puts "eco_route: [llength $moved] cells under markers moved two sites: $moved"
  return $nets
}

# Takes out the stacks beside the markers and routes the markers' nets again, until none is left.
proc clear_markers {report} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set violations [router_violations $report]
    puts "eco_route: round $round of supply stacks, $violations router markers"
    if {!$violations} {
      return
    }
    if {$round > 3} {
      error "eco_route: router markers left after 3 rounds of supply stacks"
    }
    if {$violations > $::eco_marker_limit} {
      error "eco_route: $violations router markers, more than the $::eco_marker_limit that supply stacks may clear"
    }
    set markers [marker_boxes $report]
    set nets {}
    if {[open_supply_stacks $markers [ord::microns_to_dbu $::eco_stack_reach]] == 0} {
      set nets [shift_marker_cells $markers]
    }
    foreach marker $markers {
      foreach name [lindex $marker 4] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
    route_again $nets $report
  }
}

# The route comes clean first, since the timing repair's own routing does not close around
# markers that it did not make.
set report $results/reports/5_2_eco_drc.rpt
clear_markers $report

# TIMING
# Macros that launch ends below the margin are clocked earlier where their tree has a run of
# balancing buffers, clock gates that the failing ends lie behind may get a buffer in front of their
# clock pin (flow/common/skew.tcl), the slews that the routes make are mended (flow/common/slew.tcl),
# and a repair on the routes closes the rest. The earlier macro clocks and the slew mends are
# trials, each taken back where its routed result loses the slack that routed_trial asks of it.
source flow/common/skew.tcl
source flow/common/slew.tcl
extract_parasitics -ext_model_file $rules -for_timing
report_stage 5_2_eco_routed

# Worst setup slack, total negative setup slack and worst hold slack, in ps.
proc slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Routes a change, clears its markers and keeps it if, against the slacks from before the change,
# it gains worst or total setup slack without losing worst setup slack, or, where the change mends
# slew, loses at most eco_slew_setup_cost of worst setup slack below the margin, which the closing
# repair is there to win back; and if it leaves hold above the margin or no worse than before.
proc routed_trial {name before nets report gain} {
  lassign $before setup tns hold
  if {[catch {
    route_again $nets $report
    clear_markers $report
  } message]} {
    puts "eco_route: $name: taken back, since its route did not come clean: $message"
    return 0
  }
  extract_parasitics -ext_model_file $::rules -for_timing
  lassign [slacks] new_setup new_tns new_hold
  if {$gain} {
    set setup_kept [expr {$new_setup >= $setup && ($new_setup > $setup + 0.1 || $new_tns > $tns + 0.1)}]
  } else {
    set setup_kept [expr {$new_setup >= min($setup, $::route_setup_margin) - $::eco_slew_setup_cost}]
  }
  set kept [expr {$setup_kept && $new_hold >= min($hold, $::route_hold_margin)}]
  puts [format "eco_route: %s: setup %.1f to %.1f ps (total %.1f to %.1f ps), hold %.1f to %.1f ps, %s" \
    $name $setup $new_setup $tns $new_tns $hold $new_hold [expr {$kept ? "kept" : "taken back"}]]
  return $kept
}

for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
  set macros [macros_behind_misses $route_setup_margin]
  set before [slacks]
  eco_trial_begin
  set nets {}
  foreach macro $macros {
    lappend nets {*}[advance_macro_clock $macro]
  }
  if {![llength $nets]} {
    eco_trial_end 0
    break
  }
  set kept [routed_trial "earlier macro clocks, round $round" $before $nets $report 1]
  eco_trial_end $kept
  if {!$kept} {
    break
  }
  report_stage 5_2_eco_macro_clocks
}

set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {[info exists clock_gate_skew_cell] && $worst < $route_setup_margin} {
  set touched [skew_clock_gates $route_setup_margin $route_hold_margin]
  if {[llength $touched]} {
    route_again $touched $report
    clear_markers $report
    extract_parasitics -ext_model_file $rules -for_timing
    report_stage 5_2_eco_skew
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  }
}
foreach {kind step} {
  "data slews" {upsize_slew_drivers $slew_share}
  "clock pin slews" {buffer_slow_clock_pins $clock_slew_bound $clock_slew_wire_share $clock_slew_cell \
    $clock_slew_reach}
} {
  set before [slacks]
  eco_trial_begin
  set nets [eval $step]
  if {![llength $nets]} {
    eco_trial_end 0
    continue
  }
  set kept [routed_trial $kind $before $nets $report 0]
  eco_trial_end $kept
  if {$kept} {
    report_stage "5_2_eco_[string map {" " _} $kind]"
  }
}

set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < 0 || [sta::worst_slack_cmd min] < 0} {
  unset_case_analysis [get_ports scan_en]
  repair_on_routes_closing $route_setup_margin $route_hold_margin $rules $eco_repair_rounds
  set_case_analysis 0 [get_ports scan_en]
  clear_markers $report
}

# V0.M1.AUX.3
# A net that comes back with the pattern is routed again with its upper VIA12 of each pair barred
# by a small M2 obstruction, which is taken out once the round is routed.
set m2 [[ord::get_db_tech] findLayer M2]
set eco_rounds 3
set barred {}
for {set round 1} {1} {incr round} {
  set nets [via_pair_nets]
  puts "eco_route: round $round, [llength $nets] nets with patched VIA12 pairs:\
    [lmap net $nets {$net getName}]"
  if {![llength $nets]} {
    break
  }
  if {$round > $eco_rounds} {
    error "eco_route: patched VIA12 pairs left after $eco_rounds rounds"
  }
  set obstructions {}
  foreach net $nets {
    if {[$net getName] in $barred} {
      foreach via [upper_pair_vias $net] {
        lassign $via x y
        puts "eco_route: M2 barred at ($x, $y) for [$net getName]"
        lappend obstructions [odb::dbObstruction_create $block $m2 \
          [expr {$x - 20}] [expr {$y - 12}] [expr {$x + 20}] [expr {$y + 12}]]
      }
    }
    lappend barred [$net getName]
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/5_2_eco_drc.rpt -bottom_routing_layer M1 \
    -top_routing_layer $top -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# A barred round can leave a marker beside the bar (trial e7 of run r23: an M1 short next to the
# barred VIA12 of _062278_), so the markers are cleared once more, and no pair may come back.
clear_markers $report
set nets [via_pair_nets]
if {[llength $nets]} {
  error "eco_route: patched VIA12 pairs back after the last markers were cleared: [lmap net $nets {$net getName}]"
}

set violations [router_violations $results/reports/5_2_eco_drc.rpt]
set faults [wiring_faults]
set antennas [check_antennas -report_file $results/reports/5_2_eco_antenna.rpt]
check_placement -verbose
write_db $results/5_2_eco.odb
extract_parasitics -ext_model_file $rules -for_timing
report_stage 5_2_eco
puts "eco_route: $violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
  error "eco_route: not clean"
}
