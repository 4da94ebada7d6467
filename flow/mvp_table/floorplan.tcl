source flow/common/settings.tcl
source flow/mvp_table/settings.tcl
source flow/common/kit.tcl
source flow/common/sizes.tcl
source flow/common/macros.tcl
source flow/common/pins.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_kit_lef
read_verilog $::env(NETLIST)
link_design $design

# OUTLINE
# The top's own area sets how wide the partition may be, so its netlist is measured here too.
lassign [design_area] cells macros
lassign [netlist_area $::env(TOP_NETLIST)] top_cells top_macros
puts [format "floorplan: cells %.1f um2, macros %.1f um2, top cells %.1f um2, top macros %.1f um2" \
  $cells $macros $top_cells $top_macros]
lassign [solve_partition [needed_area $design $cells $macros] [needed_area $top_design $top_cells $top_macros]] \
  width height core_width core_height
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
make_kit_tracks

# MACROS
# Pairs stand along the north edge, away from the spine, with an equal share of the free width
# after each pair.
set pairs [macro_pairs [find_macros *]]
set used 0.0
foreach pair $pairs {
  set used [expr {$used + [pair_width $pair]}]
}
set spacing [expr {($core_width - $used) / [llength $pairs]}]
if {$spacing < 0} {
  error "floorplan: macro pairs need [format %.2f $used] um of a [format %.2f $core_width] um core"
}
set x $core_margin_x
foreach pair $pairs {
  place_pair $pair $x [expr {$core_top - [macro_height [lindex $pair 0]]}]
  set x [expr {$x + [pair_width $pair] + $spacing}]
}

# PINS
# Outputs come first from the port end, then lookup, training and the rest, so that the four
# copies meet in the middle of the spine with their outputs nearest the select logic.
proc port_rank {name} {
  foreach {rank pattern} {0 pt_* 1 lk_* 2 tr_* 3 cfg_* 4 core_* 5 scan_*} {
    if {[string match $pattern $name]} {
      return $rank
    }
  }
  return 6
}

proc compare_ports {a b} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> a_base a_bit
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> b_base b_bit
  set order [expr {[port_rank $a_base] - [port_rank $b_base]}]
  if {$order == 0} {
    set order [string compare $a_base $b_base]
  }
  if {$order == 0} {
    set order [expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}]
  }
  return $order
}

set ports [lsort -command compare_ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
set tracks [free_tracks $block_pin_layer $port_edge $core_margin_x \
  [expr {$width - $core_margin_x - $pin_corner_keepout}] {}]
if {$port_end eq "east"} {
  set tracks [lreverse $tracks]
}
place_pin_row $ports $block_pin_layer $port_edge $tracks $block_pin_tracks
puts [format "floorplan: %d ports over %.2f um of the %s edge" [llength $ports] \
  [expr {[llength $ports] * $block_pin_tracks * $track_grid}] $port_edge]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN
source flow/common/scan_swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
