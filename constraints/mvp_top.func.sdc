# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Functional mode holds scan_en low, so flops load their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mvp_top.common.sdc]

# CLOCK CROSSINGS
# Ring to core ends on an mvp_sync first stage or on a configuration register that loads two core cycles after the request enters its synchronizer, so one core period bounds it.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring ends on the acknowledge synchronizer, bounded alike to keep its wire short.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so ring-to-core paths have no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Nor do core-to-ring paths.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# FETCH LOOKUP
set_input_delay {*}$core -max 563 [get_ports fetch_*]
set_input_delay {*}$core -min 0 [get_ports fetch_*]

# PREDICTIONS TO RENAME
set_output_delay {*}$core -max 625 [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# VALIDATION FROM EXECUTE
set_input_delay {*}$core -max 685 [get_ports exe_*]
set_input_delay {*}$core -min 0 [get_ports exe_*]

# FLUSH
set_input_delay {*}$core -max 500 [get_ports flush_*]
set_input_delay {*}$core -min 0 [get_ports flush_*]

# CONFIGURATION RING
set_input_delay {*}$ring -max 4000 [get_ports {ring_si ring_se ring_upd}]
set_input_delay {*}$ring -min 0 [get_ports {ring_si ring_se ring_upd}]
set_output_delay {*}$ring -max 4000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# SCAN
# Chain 7 holds the ring_clk flops, so its ports are timed against that clock.
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
