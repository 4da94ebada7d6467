# CLOCKS
# The tester drives both clocks in phase during shift, so paths between them are timed as on one clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Scan shift holds scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mvp_top.common.sdc]

# CLOCK CROSSINGS
# Every scan flop loads its scan input and each chain stays within one clock, so a path from ring_clk
# to core_clk ends on a functional data input or a synchronizer's first stage, which shift does not
# use. The ring clock's tree is about 470 ps shorter, so these paths have no hold check here.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# CORE PORTS
set_input_delay {*}$core -max 4000 [get_ports {fetch_* exe_* flush_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {fetch_* exe_* flush_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4000 [get_ports {pred_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {pred_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# RING PORTS
# Chain 7 holds the ring_clk flops, so its scan ports are timed against that clock.
set_input_delay {*}$ring -max 4000 [get_ports {ring_si ring_se ring_upd scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_si ring_se ring_upd scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_so scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_so scan_out[7]}]
