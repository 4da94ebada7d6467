# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# MODE
# Scan shift holds scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mvp_table.common.sdc]

# PORTS
set_input_delay {*}$core -max 4000 [get_ports {lk_* tr_* cfg_* core_rst_n scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {lk_* tr_* cfg_* core_rst_n scan_in*}]
set_output_delay {*}$core -max 4000 [get_ports {pt_* scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {pt_* scan_out*}]
