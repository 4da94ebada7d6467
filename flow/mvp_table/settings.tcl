# FLOORPLAN
set design                mvp_table
set top_design            mvp_top

# PINS
set port_edge             south
set port_end              east

# PLACEMENT
set signal_layers         M2-M6
set clock_layers          M4-M6

# SCAN
set scan_domains          {core_clk {0 1 2 3}}
