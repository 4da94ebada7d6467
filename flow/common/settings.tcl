# FLOORPLAN
set utilization           0.54
set area_growth           {mvp_table 0.09 mvp_top 0.31}   ;# taps and placement repair over the netlist's cell area, from placed runs
set top_aspect            2.3
set core_margin_x         1.296     ;# a multiple of both the site (0.054) and the M5 pitch (0.048)
set core_margin_y         1.08
set macro_halo            1.08
set macro_pin_channel     10.8      ;# logic between two macros whose pin edges face each other
set channel_max           12.0
set channel_min           2.16
set track_grid            0.048     ;# M5 pitch: partition origins and widths keep its tracks on the top's
set track_offset          0.012
set site_name             asap7sc7p5t

# PINS
set block_pin_layer       M5
set block_pin_tracks      3
set west_pin_tracks       8
set pin_corner_keepout    2.0

# POWER GRID
set rail_width            0.018
set m5_strap_width        0.12
set m5_strap_spacing      0.072
set m5_strap_pitch        4.32
set m5_strap_offset       1.0
set m6_strap_width        0.288
set m6_strap_spacing      0.096
set m6_strap_pitch        4.32
set m6_strap_offset       1.0
set v6_cut_pitch          0.078     ;# the DRC deck wants 45 nm between V6 cuts, the LEF only 34
set v8_cut_pitch          0.114

# PLACEMENT
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25
set place_density         0.60
set setup_margin          0
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set clock_gate_master     ICGx1_ASAP7_75t_*
set clock_gate_reach      10.0

# SCAN
set scan_twins            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_flop_masters     {DFFASRHQNx1_ASAP7_75t_*}
set scan_column_width     5.0

# CLOCK TREE
set repair_corners        {SS FF}
set clock_wire_layer      M5        ;# the platform's clock estimate has 2.7 times M5's resistance
set clock_max_skew        25
set cts_setup_margin      20
set cts_hold_margin       15

# ROUTING
set route_iterations      100
set route_time_limit      3600      ;# seconds of detailed routing before the leftover markers are mended
set route_setup_margin    10
set route_hold_margin     10
set route_slack_floor     -30       ;# worst global-route slack that still goes on to detailed routing

# FINISH
set fill_cells            {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each threshold flavour, since a filler must match the implant beside it
