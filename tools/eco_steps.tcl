# laypnr's own commands that only the top's ECO stage (flow/common/eco_route.tcl) uses, kept apart
# from layout_steps.tcl so that a change here redoes that stage alone. tools/pnr.mk hands this file
# to the stage as ECO_STEPS.

# The ECO stage's last repair on the routes: a few rounds, in which a narrow miss may also shorten
# late nets that detour and move the clocks of late registers.
proc repair_on_routes_closing {setup_margin hold_margin rules rounds} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds $rounds -all_gains \
    -extract_args [list -ext_model_file $rules]
}

# A change that the ECO stage may take back: eco_trial_end 1 keeps it, eco_trial_end 0 restores the
# design, its wiring and parasitics as they were at eco_trial_begin.
proc eco_trial_begin {} {
  begin_trial
}

proc eco_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
