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

# CHANNELS
# The channels between the partitions above and below the spine carry the wires of the north pins
# over them, so global placement keeps logic out of them. Flops placed there turn their pin nets
# inside the 12 um channel, which overflowed on 925 edges at global route (run r21).
set west_edge [expr {$core_margin_x + $partition_width}]
create_blockage -soft -region [list $west_edge $north $east $core_top]
create_blockage -soft -region [list $west_edge $core_margin_y $east [expr {$core_margin_y + $partition_height}]]

# SPINE MACROS
# The base table fills the spine's west end after the ring logic, the window memories stand at its
# east end, and nothing stands between the middle and the trainer.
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

# WINDOW MEMORIES
# The memories stand at the east end, where the fewest nets cross the spine, because each takes
# M2 and M4 from a third of the spine's height. Their read data runs west to the trainer, and only
# M6 crosses a macro, so each memory faces west (R0). Eight memories in one row stepping down the
# spine took 136 um of its length, and the logic pushed west crowded global routing into a 567 ps
# miss; in columns of two the window takes half that length (run r21).
set port_group_east 0
foreach name {u_table2 u_table3} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set port_group_east [expr {max($port_group_east, [ord::dbu_to_microns [[$iterm getBBox] xMax]])}]
    }
  }
}

# Two memories a column, one against each edge of the spine: the delivered values above and the
# results below, for the same slot.
proc by_name {pattern instances} {
  set found [lmap inst $instances {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set registers [find_macros fakeregfile_64x64]
set window [concat [by_name *delivered_mem* $registers] [by_name *slot_mem* $registers]]
if {[llength $window] != [llength $registers]} {
  error "floorplan: [llength $registers] register files, of which [llength $window] are window memories"
}
set columns [expr {([llength $window] + 1) / 2}]
set window_width [expr {-$macro_pin_channel}]
foreach inst [lrange $window 0 [expr {$columns - 1}]] {
  set window_width [expr {$window_width + [snap_up [expr {[macro_width $inst] + $macro_pin_channel}] $track_grid]}]
}
set window_x [snap_down [expr {$core_right - $macro_halo - $window_width}] $track_grid]
set window_limit [expr {max($port_group_east, $middle + $trainer_width)}]
if {$window_x - $macro_pin_channel < $window_limit} {
  error [format "floorplan: the window at %.2f um leaves no logic channel east of %.2f um" $window_x $window_limit]
}
set window_top [expr {$spine_bottom + $spine - $macro_halo}]
for {set column 0} {$column < $columns} {incr column} {
  set upper [lindex $window $column]
  set lower [lindex $window [expr {$column + $columns}]]
  set places [list $upper [expr {$window_top - [macro_height $upper]}]]
  if {$lower ne ""} {
    lappend places $lower [expr {$spine_bottom + $macro_halo}]
  }
  foreach {inst y} $places {
    place_fixed $inst $window_x $y R0
    set box [$inst getBBox]
    set row_end [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
    create_blockage -soft -region [list [expr {$row_end - $window_pin_keepout}] \
      [ord::dbu_to_microns [$box yMin]] $row_end [ord::dbu_to_microns [$box yMax]]]
  }
  set window_x [snap_up [expr {$window_x + [macro_width $upper] + $macro_pin_channel}] $track_grid]
}
puts [format "floorplan: port groups end at %.2f um, window memories from %.2f um" \
  $port_group_east [expr {$core_right - $macro_halo - $window_width}]]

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
# Nor do they stand over a partition's inner edge, where the gcells that take their wires down
# straddle the partition and have no room to turn.
foreach edge [list [expr {$core_margin_x + $partition_width}] $east] {
  lappend blocked [list [expr {$edge - 1.0}] [expr {$edge + 1.0}]]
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
