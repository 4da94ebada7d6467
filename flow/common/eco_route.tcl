# ECO ON THE ROUTED DESIGN
# The router can enter a cell's M1 pin from two M2 tracks 36 nm apart, with a VIA12 on each and a
# short M1 jog between them. It then widens that jog with 7 nm M1 patches, and where such a patch
# lies beside one of the cell's own V0 cuts, the cut is no longer as wide as the M1 over it, which
# the kit's rule V0.M1.AUX.3 forbids. The nets that carry the pattern lose their wires here and are
# routed again, until none is left. On the top of run r14, 4 of its 1,087 nets with M1 patches had
# the pattern, 3 of them at the sign-off's V0.M1.AUX.3 markers; the partition has none.
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl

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

# A net that comes back with the pattern is routed again with its upper VIA12 of each pair barred
# by a small M2 obstruction, which is taken out once the round is routed.
set top [lindex [split $signal_layers -] 1]
set block [ord::get_db_block]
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

set violations [router_violations $results/reports/5_2_eco_drc.rpt]
set faults [wiring_faults]
set antennas [check_antennas -report_file $results/reports/5_2_eco_antenna.rpt]
check_placement -verbose
write_db $results/5_2_eco.odb
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules] -for_timing
report_stage 5_2_eco
puts "eco_route: $violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
  error "eco_route: not clean"
}
