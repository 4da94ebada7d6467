# MACROS
proc find_macros {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc pin_net {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# Macros that share address and enable (one bank) stay together, and each bank is cut into pairs,
# narrow masters first.
proc macro_pairs {insts} {
  set banks [dict create]
  foreach inst $insts {
    set key [list [pin_net $inst {addr_in[0] raddr_in[0]}] [pin_net $inst {ce_in ren_in}]]
    dict lappend banks $key $inst
  }
  set pairs {}
  foreach key [dict keys $banks] {
    set bank [lsort -command compare_width_name [dict get $banks $key]]
    if {[llength $bank] % 2} {
      error "macros: bank of [llength $bank] ([lmap inst $bank {$inst getName}]) can't be paired"
    }
    foreach {left right} $bank {
      lappend pairs [list $left $right]
    }
  }
  return $pairs
}

proc compare_width_name {a b} {
  set difference [expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}]
  if {$difference != 0} {
    return [expr {$difference < 0 ? -1 : 1}]
  }
  return [compare_names $a $b]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc pair_width {pair} {
  return [expr {[macro_width [lindex $pair 0]] + $::macro_pin_channel + [macro_width [lindex $pair 1]]}]
}

# The pins are on the master's left edge: the left macro is mirrored so that both pin edges face
# the logic channel between them.
proc place_pair {pair x y} {
  lassign $pair left right
  place_fixed $left $x $y MY
  place_fixed $right [expr {$x + [macro_width $left] + $::macro_pin_channel}] $y R0
}

# place_macro lifts the macro by part of a track to put its pins on the M4 tracks. Where that
# takes its top past y plus its height, it goes one track lower.
proc place_fixed {inst x y orient} {
  set top [expr {$y + [macro_height $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[ord::dbu_to_microns [[$inst getBBox] yMax]] > $top + 1e-6} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $::track_grid}]] -orientation $orient
  }
}
