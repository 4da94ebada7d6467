source flow/common/settings.tcl
source flow/mvp_top/settings.tcl
source flow/common/kit.tcl
source flow/common/sizes.tcl
source flow/common/macros.tcl
source flow/common/pins.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_kit_lef
read_lef $::env(PARTITION_VIEWS)/$partition.lef
read_verilog $::env(NETLIST)
link_design $design

# OUTLINE
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
lassign [design_area [list $partition]] cells macros
puts [format "floorplan: cells %.1f um2, macros %.1f um2, partition %.3f x %.3f um" \
  $cells $macros $partition_width $partition_height]
lassign [solve_top $partition_width $partition_height [needed_area $design $cells $macros]] \
  core_width core_height spine channel
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
make_kit_tracks

# PARTITIONS
# The east column starts on an M5 track, so that the mirrored copies' pins do too.
set east [snap_down [expr {$core_right - $partition_width}] $track_grid]
set north [expr {$core_top - $partition_height}]
foreach {name corner orient} $partition_places {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no partition $name"
  }
  set x [expr {[string index $corner 1] eq "W" ? $core_margin_x : $east}]
  set y [expr {[string index $corner 0] eq "N" ? $north : $core_margin_y}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# SPINE MACROS
# The base table fills the spine's west end after the ring logic, the window stands east of the
# middle beyond the trainer's room, and nothing stands between the middle and the trainer.
set spine_bottom [expr {$core_margin_y + $partition_height}]
set middle [expr {($core_margin_x + $core_right) / 2.0}]
proc place_row {pairs x spine_bottom spine} {
  foreach pair $pairs {
    set height [macro_height [lindex $pair 0]]
    place_pair $pair $x [expr {$spine_bottom + ($spine - $height) / 2.0}]
    set x [expr {$x + [pair_width $pair]}]
  }
  return $x
}
set base_end [place_row [macro_pairs [find_macros fakeram_256x64]] \
  [expr {$core_margin_x + $west_logic_width}] $spine_bottom $spine]
if {$base_end > $middle} {
  error [format "floorplan: the base table reaches %.2f um, past the middle at %.2f um" $base_end $middle]
}
set window_end [place_row [macro_pairs [find_macros fakeregfile_64x64]] \
  [expr {$middle + $trainer_width}] $spine_bottom $spine]
if {$window_end > $core_right} {
  error [format "floorplan: the window reaches %.2f um, past the core at %.2f um" $window_end $core_right]
}

# PINS
set north_ports {}
set west_ports {}
set source [open $pin_file]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge layer port
  lappend ${edge}_ports $port
  set ${edge}_layer $layer
}
close $source

# North pins stay off the M7 straps, which would leave them no way down.
set blocked {}
set clearance 0.1
for {set x [expr {$core_margin_x + $m7_strap_offset}]} {$x < $core_right} {set x [expr {$x + $m7_strap_pitch}]} {
  lappend blocked [list [expr {$x - $clearance}] [expr {$x + 2 * $m7_strap_width + $m7_strap_spacing + $clearance}]]
}
set die_right [expr {$core_right + $core_margin_x}]
set tracks [free_tracks $north_layer north $pin_corner_keepout [expr {$die_right - $pin_corner_keepout}] $blocked]
set step [expr {[llength $tracks] / [llength $north_ports]}]
if {$step < 2} {
  error "floorplan: [llength $north_ports] north pins on [llength $tracks] free $north_layer tracks"
}
puts [format "floorplan: %d north pins on %d free %s tracks, one every %d tracks" \
  [llength $north_ports] [llength $tracks] $north_layer $step]
set first [expr {([llength $tracks] - ([llength $north_ports] - 1) * $step - 1) / 2}]
place_pin_row $north_ports $north_layer north [lrange $tracks $first end] $step

set spine_middle [expr {$spine_bottom + $spine / 2.0}]
set span [expr {[llength $west_ports] * $west_pin_tracks * $track_grid}]
if {$span > $spine - 2 * $pin_corner_keepout} {
  error "floorplan: [llength $west_ports] west pins need $span um of a $spine um spine"
}
set tracks [free_tracks $west_layer west [expr {$spine_middle - $span / 2.0}] [expr {$spine_middle + $span / 2.0}] {}]
place_pin_row $west_ports $west_layer west $tracks $west_pin_tracks

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN
source flow/common/scan_swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
