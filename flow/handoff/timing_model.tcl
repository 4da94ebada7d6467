source flow/common/settings.tcl
source flow/mvp_top/settings.tcl
source flow/common/kit.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set layout $::env(LAYOUT)
read_db $layout/6_final.odb
read_kit_liberty $corner
read_liberty $::env(PARTITION_VIEWS)/${partition}_$corner.lib

# SDC COPY WITHOUT DRIVING CELLS
# The model would count the clock port's driving cell into every arc. The files are copied
# together, since one sources the other from its own folder.
set model_sdc $results/sdc_$corner
file mkdir $model_sdc
foreach file [glob [file dirname $::env(SDC)]/${design}.*.sdc] {
  set source [open $file]
  set target [open $model_sdc/[file tail $file] w]
  while {[gets $source line] >= 0} {
    if {$::env(KEEP_DRIVING_CELLS) || ![string match "*set_driving_cell*" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

# ROUTED TOP
# The SPEF goes in ahead of the constraints, so that the port budgets start from the extracted tree.
read_spef $layout/6_final.spef
set ::clock_tree_built 1
read_sdc $model_sdc/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL)

# REFERENCE ARRIVALS
# The budgets count from the register that the constraints take as the mean clock arrival. The
# model counts from the clock pin, so a user of the model adds this pin's arrival to each budget.
proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "views: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list [get_full_name $pin] $early $late]
}

set stream [open $::env(ARRIVALS) w]
foreach clock {core_clk ring_clk} {
  lassign [reference_arrival $clock] pin early late
  puts $stream "$clock $pin $early $late"
}
close $stream
