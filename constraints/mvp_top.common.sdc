# UNCERTAINTY
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have typical views only, so they take 10% in place of the 5% above.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# RESETS
# Both reset pins assert asynchronously and are released through mvp_reset_sync, so the pin carries a delay bound and no budget.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n ring_rst_n}]
# The release is taken by the synchronizer's clock, so the pin has no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
