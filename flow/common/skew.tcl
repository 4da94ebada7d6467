# USEFUL SKEW AT CLOCK GATES
# A clock gate sits two or three tree levels above the registers that it gates, so its own clock
# pin is reached 120 to 250 ps before the registers that launch into its enable (run r22). Where
# such an enable, or a register behind the gate, misses setup, a buffer in front of the gate's clock
# pin moves the gate and all that it gates later, as long as the paths that those registers launch
# and the hold checks of what they capture keep their margins. Gates named in clock_gate_skew_skip
# are left alone: the lanes' gates clock port registers, which the plan holds within 30 ps of the
# mean clock arrival.

# The clock gate behind a pin: the gate itself for its enable, or the gate that drives a register's
# clock pin through buffers and inverters; empty where the clock comes straight from the tree.
proc skew_gate_of {pin_name} {
  set block [ord::get_db_block]
  set cut [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  if {[string match $::clock_gate_master [[$inst getMaster] getName]]} {
    return $inst
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match $::clock_gate_master $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Clock pins and data pins of the cells that a gate's output reaches through buffers and inverters.
proc skew_gated_pins {iterm} {
  set clocks {}
  set data {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [skew_gated_pins $output] more_clocks more_data
          lappend clocks {*}$more_clocks
          lappend data {*}$more_data
        }
      }
      continue
    }
    lappend clocks "[$inst getName]/[[$load getMTerm] getName]"
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && $name ni {CLK SE SI} && [$pin getNet] ne "NULL"} {
        lappend data "[$inst getName]/$name"
      }
    }
  }
  return [list $clocks $data]
}

proc skew_worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The gates behind the setup ends below the margin, each with its worst slack.
proc skew_failing_gates {setup_margin} {
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 \
      -endpoint_path_count 1] {
    set gate [skew_gate_of [get_full_name [get_property $path endpoint]]]
    if {$gate eq ""} {
      continue
    }
    set name [$gate getName]
    set slack [get_property $path slack]
    if {![dict exists $gates $name] || [dict get $gates $name] > $slack} {
      dict set gates $name $slack
    }
  }
  return $gates
}

# One buffer a round in front of each failing gate that has room, for up to clock_gate_skew_rounds
# rounds. The fillers come out before the first buffer (route_again puts them back), and the
# legalization then moves only the new buffers, into the free sites nearest their gates, since
# every other cell is locked for it: a legalization that may move the cells around the buffers
# moved 39 of them in the crowded spine, and routing their nets again had not converged when trial
# e5 of run r23 was cut off. Returns the nets whose pins changed, empty when no gate had room.
proc skew_clock_gates {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set touched {}
  set added 0
  set buffers {}
  for {set round 1} {$round <= $::clock_gate_skew_rounds} {incr round} {
    set moved 0
    dict for {name slack} [skew_failing_gates $setup_margin] {
      set skip 0
      foreach pattern $::clock_gate_skew_skip {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set gate [$block findInst $name]
      lassign [skew_gated_pins [$gate findITerm GCLK]] clocks data
      set launch [skew_worst -path_delay max -from [get_pins $clocks]]
      set hold [skew_worst -path_delay min -to [get_pins [concat $data [list $name/ENA]]] \
        -corner $::clock_gate_skew_hold_corner]
      set room [expr {min($launch - $setup_margin, $hold - $hold_margin)}]
      if {$room < $::clock_gate_skew_step} {
        puts [format "skew: %s at %.1f ps, no room (launch %.1f ps, hold %.1f ps)" $name $slack $launch $hold]
        continue
      }
      if {![llength $buffers]} {
        remove_fillers
      }
      set clock [$gate findITerm CLK]
      lappend touched [$clock getNet]
      lassign [$gate getLocation] x y
      set buffer [insert_buffer -buffer_cell $::clock_gate_skew_cell -load_pins [get_pins $name/CLK] \
        -buffer_name skew_buf -net_name skew_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
      lappend buffers [$block findInst [get_full_name $buffer]]
      lappend touched [$clock getNet]
      incr moved
      puts [format "skew: %s at %.1f ps, a buffer in front of its clock (launch %.1f ps, hold %.1f ps)" \
        $name $slack $launch $hold]
    }
    incr added $moved
    if {!$moved} {
      break
    }
  }
  if {![llength $buffers]} {
    puts "skew: no clock gate had room"
    return {}
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    set net [[$inst findITerm A] getNet]
    puts [format "skew: %s at (%.3f, %.3f), %s" [$inst getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [$net getName]]
  }
  puts "skew: $added buffers in front of clock gates"
  return [lsort -unique $touched]
}
