source flow/common/settings.tcl
source flow/mvp_table/settings.tcl
source flow/common/kit.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
file mkdir $results/abstract
read_db $results/$::env(INPUT).odb
read_kit_liberty $corner

# The model is timed without the ports' driving cell, which the top puts in its own paths. The
# constraint files are copied together, since one sources the other from its own folder.
set views_sdc $results/abstract/sdc_$corner
file mkdir $views_sdc
foreach file [glob [file dirname $::env(SDC)]/*.sdc] {
  set source [open $file]
  set target [open $views_sdc/[file tail $file] w]
  while {[gets $source line] >= 0} {
    if {![string match "*set_driving_cell*" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

# A routed partition is timed on its tree and its extracted wires, a placed one on estimates.
set spef $results/$::env(INPUT).spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $views_sdc/[file tail $::env(SDC)]
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $views_sdc/[file tail $::env(SDC)]
  read_kit_rc
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $results/abstract/${design}_$corner.lib
# The supply pins are the grid's M6 straps, each written as pieces of one M5 strap pitch. The metal
# is the same; the pieces tell the top's drop analysis, which feeds a block's current into the middle
# of each of its pin shapes, that the current enters along the whole strap, at the M5 straps.
proc split_supply_pins {lef layer piece} {
  set source [open $lef]
  set lines [split [read $source] "\n"]
  close $source
  set out {}
  set supply 0
  set on_layer 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set on_layer [expr {$name eq $layer}]
    }
    if {$supply && $on_layer
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x1 - $x0 > $y1 - $y0} {
      for {set x $x0} {$x1 - $x > 1e-6} {set x [expr {$x + $piece}]} {
        set end [expr {min($x + $piece, $x1)}]
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 $end $y1]
      }
      continue
    }
    lappend out $line
  }
  set target [open $lef w]
  puts -nonewline $target [join $out "\n"]
  close $target
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
  split_supply_pins $results/abstract/$design.lef M6 $m5_strap_pitch
}
