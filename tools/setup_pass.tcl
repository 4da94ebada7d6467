# Hold buffers stay and no logic is rebuilt, so that the pass sizes cells and adds few new nets.
# The top's cells fill a tenth of its free rows, so for this pass a percent of the period is priced
# at 20 percent of area (the default is 1.2).
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
set_opt_config -area_per_period 1.2
