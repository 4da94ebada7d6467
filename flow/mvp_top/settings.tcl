# FLOORPLAN
set design                mvp_top
set partition             mvp_table
set partition_places      {u_table0 NW R0 u_table1 SW MX u_table2 NE MY u_table3 SE R180}
set west_logic_width      5.4       ;# ring registers and scan ports ahead of the base table
set macro_pin_channel     8.64      ;# narrower than the partition's, so that the base table ends west of the port groups
set trainer_width         32.4      ;# kept free of macros east of the middle
set window_drop           13.5      ;# each window memory this much lower than its west neighbour
set window_pin_keepout    3.24      ;# rows kept free of logic in front of a window memory's pins

# PINS
set pin_file              flow/pins/mvp_top.pins

# PLACEMENT
set signal_layers         M2-M7
set clock_layers          M4-M7

# ROUTING
set scan_enable_slew_margin 10     ;# percent of the slew limit kept in hand on the scan enable tree
set route_recover_power   100       ;# percent of the paths with slack that give it back for power
set route_setup_pass      1         ;# repair setup again on the routes that the repair's reroute left

# SCAN
set partition_chains      {0 1 2 3}
set scan_domains          {core_clk {4 5 6} ring_clk {7}}
set scan_gate_groups      1         ;# each clock gate's flops in one run of a chain
