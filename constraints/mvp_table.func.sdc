# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]

# MODE
# Functional mode holds scan_en low, so flops load their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mvp_table.common.sdc]

# LOOKUP AND TRAINING
set_input_delay {*}$core -max 250 [get_ports {lk_* tr_* core_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {lk_* tr_* core_rst_n}]

# CONFIGURATION
set_input_delay {*}$core -max 400 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]

# PREDICTION
set_output_delay {*}$core -max 950 [get_ports pt_*]
set_output_delay {*}$core -min 0 [get_ports pt_*]

# SCAN
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
