# FLOORPLAN
set design                mvp_top
set partition             mvp_table
set partition_places      {u_table0 NW R0 u_table1 SW MX u_table2 NE MY u_table3 SE R180}
set west_logic_width      5.4       ;# ring registers and scan ports ahead of the base table
set macro_pin_channel     8.64      ;# narrower than the partition's, so that the base table ends west of the port groups
set trainer_width         32.4      ;# kept free of macros east of the middle
set window_pin_keepout    3.24      ;# rows kept free of logic in front of a window memory's pins

# POWER GRID
# M7, M8 and M9 are the top's own. M8 and M9 carry only power, at half the pitch of the first
# routed top (21.6 um), which dropped 2.5% at the register files and 1.6% in the spine's east end.
set m7_strap_width        0.544
set m7_strap_spacing      0.256
set m7_strap_pitch        10.8
set m7_strap_offset       2.0
set m8_strap_width        1.6
set m8_strap_spacing      1.0
set m8_strap_pitch        10.8
set m8_strap_offset       4.0
set m9_strap_width        1.6
set m9_strap_spacing      1.0
set m9_strap_pitch        10.8
set m9_strap_offset       4.0
# A register file draws about 8 mW on 8.36 x 28 um. Its own M5 straps, four times as dense as the
# spine's, carry that from its M4 pins to the spine's M6 straps, which cross it and reach the M7
# straps on both sides.
set regfile_m5_pitch      1.08

# PINS
set pin_file              flow/pins/mvp_top.pins

# PLACEMENT
set signal_layers         M2-M7
set clock_layers          M4-M7

# CLOCK TREE
# Setup is repaired after the tree with this much in hand, for what global routing takes away on
# the long wires across the spine. With it the repair reached +35.3 ps on estimates against
# +29.0 ps with the common 20 ps, and global route read -212.3 ps before its own repair against
# -246.9 ps (run r22).
set cts_setup_margin      150

# ROUTING
# The top's global route ends near -150 ps with an overflowing edge or two, since each reroute of
# its repairs detours differently in the crowded spine. Detailed routing of such a route read
# -75.1 ps on extracted wires before its own repair (run r22), so the top goes on to it.
set route_slack_floor     -170
set route_overflow_limit  2         ;# gcell edges that may overflow at global route
set route_marker_limit    20        ;# router markers that the route stage may leave to the ECO stage
set scan_enable_slew_margin 10     ;# percent of the slew limit kept in hand on the scan enable tree
set route_recover_power   100       ;# percent of the paths with slack that give it back for power
set route_setup_pass      1         ;# repair setup again on the routes that the repair's reroute left

# SCAN
set partition_chains      {0 1 2 3}
set scan_domains          {core_clk {4 5 6} ring_clk {7}}
set scan_gate_groups      1         ;# each clock gate's flops in one run of a chain
