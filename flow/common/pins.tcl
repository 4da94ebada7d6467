# PIN ROWS
# Track positions (um) of a layer across the given edge, in ascending order.
proc edge_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "pins: layer $layer has no tracks"
  }
  if {$edge in {north south}} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  return [lmap position $positions {ord::dbu_to_microns $position}]
}

proc is_blocked {position blocked} {
  foreach range $blocked {
    if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
      return 1
    }
  }
  return 0
}

# Free tracks between two positions; ranges in blocked are skipped.
proc free_tracks {layer edge low high blocked} {
  set free {}
  foreach position [edge_tracks $layer $edge] {
    if {$position >= $low && $position <= $high && ![is_blocked $position $blocked]} {
      lappend free $position
    }
  }
  return $free
}

# Places ports in the given order on every step-th free track, from the first track onward.
proc place_pin_row {ports layer edge tracks step} {
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach port $ports {
    if {$index >= [llength $tracks]} {
      error "pins: no track left on the $edge edge for $port"
    }
    set position [lindex $tracks $index]
    switch $edge {
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index $step
  }
}
