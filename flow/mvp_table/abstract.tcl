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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
