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

# EARLIER MACRO CLOCKS
# The tree builder balances each SRAM's clock pins with the registers, and where an SRAM lies near
# the root it puts a run of small buffers, each driving the next alone, above the branch that feeds
# the SRAM's clock pins. On run r23's routed top, u_slot_mem2's read data reached the trainer's
# request gate and the high-half buffer's entry gates 27 ps late, and its clock came through two such
# buffers (53 ps) after the branch that fed it and u_slot_mem3. A macro that launches an end below
# the margin loses that run: its branch buffer is fed from the net above, so that everything below
# the branch is clocked earlier by the run's delay. The paths into the macros, whose setup slack
# was 190 ps or more there, and the hold of the paths out of them, 130 ps or more, pay for it; the
# stage judges the result by timing after the route.

# The buffers that drive a pin's clock, its own leaf buffer first, up to the first cell that is no
# buffer (the clock port or a clock gate).
proc clock_buffers_above {pin} {
  set chain {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend chain $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $chain
}

proc clock_load_count {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  return [llength [get_pins -of_objects $net -filter "direction == input"]]
}

# Macros of macro_masters that launch a setup end with less slack than the margin.
proc macros_behind_misses {margin} {
  set macros {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin * 1e-12}]] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne "" && [get_property $cell ref_name] in $::macro_masters} {
      dict set macros [get_full_name $cell] 1
    }
  }
  return [dict keys $macros]
}

# Takes out the run of single-load buffers above the first branch of each clock pin of a macro, and
# returns the nets whose pins changed; empty where the macro's clock has no such run.
proc advance_macro_clock {name} {
  set block [ord::get_db_block]
  set runs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set chain [clock_buffers_above $pin]
    set branch -1
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {[clock_load_count [lindex $chain $i]] > 1} {
        set branch $i
        break
      }
    }
    if {$branch < 0} {
      continue
    }
    set run {}
    for {set i [expr {$branch + 1}]} {$i < [llength $chain] && [clock_load_count [lindex $chain $i]] == 1} {incr i} {
      lappend run [get_full_name [lindex $chain $i]]
    }
    if {[llength $run]} {
      dict set runs [get_full_name [lindex $chain $branch]] $run
    }
  }
  set nets {}
  dict for {branch run} $runs {
    set branch_pin [[$block findInst $branch] findITerm A]
    set feed [[[$block findInst [lindex $run end]] findITerm A] getNet]
    puts "skew: $name is clocked earlier: $branch is fed from [$feed getName], without $run"
    $branch_pin disconnect
    foreach buffer $run {
      set inst [$block findInst $buffer]
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }
    $branch_pin connect $feed
    lappend nets $feed
  }
  return $nets
}
