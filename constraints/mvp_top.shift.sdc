# CLOCKS
# The tester drives both clocks in phase during shift, so paths between them are timed as on one clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Scan shift holds scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mvp_top.common.sdc]

# CORE PORTS
set_input_delay {*}$core -max 4000 [get_ports {fetch_* exe_* flush_* scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {fetch_* exe_* flush_* scan_in*}]
set_output_delay {*}$core -max 4000 [get_ports {pred_* scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {pred_* scan_out*}]

# RING PORTS
set_input_delay {*}$ring -max 4000 [get_ports {ring_si ring_se ring_upd}]
set_input_delay {*}$ring -min 0 [get_ports {ring_si ring_se ring_upd}]
set_output_delay {*}$ring -max 4000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]
