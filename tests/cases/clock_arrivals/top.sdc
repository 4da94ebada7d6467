create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 100 [get_ports {in en}]
set_input_delay {*}$outside -min 0 [get_ports {in en}]
set_output_delay {*}$outside -max 100 [get_ports out]
set_output_delay {*}$outside -min 0 [get_ports out]
