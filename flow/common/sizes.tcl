# AREA
proc scan_twin_master {master} {
  if {![regexp {^(.*?)(_ASAP7_.*)$} [$master getName] -> base suffix]} {
    return $master
  }
  if {![dict exists $::scan_twins $base]} {
    return $master
  }
  set twin [[ord::get_db] findMaster [dict get $::scan_twins $base]$suffix]
  if {$twin eq "NULL"} {
    error "scan twin [dict get $::scan_twins $base]$suffix is not in the library"
  }
  return $twin
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cell area counts each plain flop as its scan twin, since the swap follows the floorplan. Hardened
# partitions (by master name) are left out.
proc design_area {{partitions {}}} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      continue
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area [scan_twin_master $master]]}]
    }
  }
  return [list $cells $macros]
}

# Another level's netlist is read as text: every instance whose master the library holds.
proc netlist_area {file} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> name]} {
      continue
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area [scan_twin_master $master]]}]
    }
  }
  close $stream
  return [list $cells $macros]
}

proc needed_area {level cells macros} {
  return [expr {($cells * (1.0 + [dict get $::area_growth $level]) + $macros) / $::utilization}]
}

# GRID
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site_name]
    if {$site ne "NULL"} {
      return [list [ord::dbu_to_microns [$site getWidth]] [ord::dbu_to_microns [$site getHeight]]]
    }
  }
  error "site $::site_name is not in the library"
}

# TOP OUTLINE
# Core width and height for a core area, with the die (core plus margins) at the top's aspect ratio.
proc top_core_for_area {area} {
  set b [expr {2.0 * $::top_aspect * $::core_margin_y - 2.0 * $::core_margin_x}]
  set height [expr {(-$b + sqrt($b * $b + 4.0 * $::top_aspect * $area)) / (2.0 * $::top_aspect)}]
  set width [expr {$::top_aspect * ($height + 2.0 * $::core_margin_y) - 2.0 * $::core_margin_x}]
  return [list $width $height]
}

# Top die around four partitions of known size: spine and channel take what the top's own area
# needs beyond the partitions.
proc top_outline {partition_width partition_height top_area} {
  lassign [site_size] site row
  set area [expr {4.0 * $partition_width * $partition_height + $top_area}]
  lassign [top_core_for_area $area] core_width core_height
  set core_width [snap_up $core_width $site]
  set core_height [snap_up $core_height $row]
  set spine [expr {$core_height - 2.0 * $partition_height}]
  set channel [expr {$core_width - 2.0 * $partition_width}]
  return [list $core_width $core_height $spine $channel]
}

# The base table's macros stand across the spine.
proc spine_min {} {
  set master [[ord::get_db] findMaster fakeram_256x64]
  return [expr {[ord::dbu_to_microns [$master getHeight]] + 2.0 * $::macro_halo}]
}

proc outline_fits {spine channel} {
  lassign [site_size] site row
  return [expr {$spine >= [spine_min] - $row && $channel >= $::channel_min && $channel <= $::channel_max}]
}

proc solve_top {partition_width partition_height top_area} {
  lassign [top_outline $partition_width $partition_height $top_area] core_width core_height spine channel
  puts [format "floorplan: top core %.3f x %.3f um, spine %.2f um, channel %.2f um" \
    $core_width $core_height $spine $channel]
  if {![outline_fits $spine $channel]} {
    error [format "floorplan: needs a spine of %.2f um or more and a channel of %.2f to %.2f um" \
      [spine_min] $::channel_min $::channel_max]
  }
  return [list $core_width $core_height $spine $channel]
}

# PARTITION OUTLINE
# Die for a core area and a number of rows: whole sites, and a width that keeps the M5 tracks
# symmetric so that mirrored copies land on the top's tracks.
proc partition_die {core_area rows} {
  lassign [site_size] site row
  set core_height [expr {$rows * $row}]
  set core_width [snap_up [expr {$core_area / $core_height}] $site]
  set symmetric [expr {2.0 * $::track_offset}]
  set width [expr {[snap_up [expr {$core_width + 2.0 * $::core_margin_x - $symmetric}] $::track_grid] + $symmetric}]
  return [list $width [expr {$core_height + 2.0 * $::core_margin_y}] $core_width $core_height]
}

# The tallest partition whose top still fits: a taller partition is narrower, which widens the
# channel and lowers the spine, so the spine stays at its least and the channel takes the rest.
proc solve_partition {core_area top_area} {
  set best {}
  for {set rows 20} {$rows <= 1000} {incr rows} {
    set die [partition_die $core_area $rows]
    lassign [top_outline [lindex $die 0] [lindex $die 1] $top_area] core_width core_height spine channel
    if {[outline_fits $spine $channel]} {
      set best $die
      set found [list $core_width $core_height $spine $channel]
    }
  }
  if {$best eq ""} {
    error "floorplan: no partition height gives a spine and channel within their limits"
  }
  puts [format "floorplan: top core %.3f x %.3f um, spine %.2f um, channel %.2f um" {*}$found]
  return $best
}
