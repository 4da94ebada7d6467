source flow/common/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/common/kit.tcl
set results $::env(RESULTS_DIR)
file mkdir $results/reports

# Setup is repaired at the slow corner and hold at both, one library set a corner.
proc read_corner_liberty {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [kit_file lib/$corner/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
      }
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner [kit_file macros/$macro.lib]
    }
    if {[info exists ::partition]} {
      read_liberty -corner $corner $::env(PARTITION_VIEWS)/${::partition}_$corner.lib
    }
  }
}

read_db $results/$::env(INPUT).odb
read_corner_liberty $repair_corners
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

read_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
