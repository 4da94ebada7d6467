# SLEW ON THE ROUTED DESIGN
# Two kinds of slew that the repairs before the route leave, each mended where the routed wires
# make it:
# - A data pin over its library's slew limit. On run r23's routed top, rebuffer9420 (BUFx2) drove
#   nine loads through 33.6 fF of wire that went round the crowded spine, and four of them saw
#   371 ps at SS against 320 ps. The repair on routes did not mend it. Its driver takes the next
#   larger size of its own cell and flavour until each load is under the limit less a share.
# - A clock pin over the 60 ps that make clock-arrivals allows at TT. On that top, the clock pin of
#   u_base_table.u_s5_gate lay 56 um from its leaf buffer (a BUFx24) and saw 94 ps at TT. Where the
#   wire, not the driver, makes the slew (the pin's slew exceeds its driver's by more than
#   clock_slew_wire_share of the bound), a buffer goes in front of each cluster of such pins on a
#   net, at the cluster's centre. The corner is SS, where the ECO stage times, and the bound the
#   same, since a wire's slew differs little between SS and TT (99.6 and 94.2 ps at that pin).

# Pins over their slew limit, as {pin limit slew}, from the violator report.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend found [list $pin $limit $slew]
    } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
              && ![regexp {^-+$} $line]} {
      error "slew: unparsed line '$line' in the slew violator report"
    }
  }
  return $found
}

proc iterm_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Sizes each driver of a pin over its slew limit up, and returns the nets of the cells that changed.
proc upsize_slew_drivers {share} {
  set block [ord::get_db_block]
  set drivers {}
  foreach row [slew_violations] {
    lassign $row name limit slew
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [list $name $limit]
  }
  set nets {}
  dict for {name loads} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $master -> family flavour]} {
      error "slew: $name ($master) has no sizes to choose from"
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set sizes {}
    foreach lib_cell [get_lib_cells */${family}x*_$flavour] {
      if {[get_property $lib_cell area] > $area && ![get_property $lib_cell dont_use]} {
        dict set sizes [get_property $lib_cell name] [get_property $lib_cell area]
      }
    }
    set chosen ""
    foreach size [lsort -real -index 1 [lmap {size area} $sizes {list $size $area}]] {
      replace_cell $cell [lindex $size 0]
      set met 1
      foreach load $loads {
        lassign $load pin limit
        if {[get_property [get_pins $pin] slew_max] > $limit * (1.0 - $share)} {
          set met 0
        }
      }
      if {$met} {
        set chosen [lindex $size 0]
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $cell $master
      error "slew: no size of $master brings the loads of $name under their limit"
    }
    puts "slew: $name is now $chosen, was $master, for [llength $loads] pins"
    lappend nets {*}[iterm_nets [$block findInst $name]]
  }
  return $nets
}

# Register and clock gate clock pins whose wire takes their slew over the bound, adding more than
# share of it to their driver's slew, as a dict from net to pins.
proc slow_clock_pins {bound share} {
  set found {}
  set pins {}
  foreach clock [all_clocks] {
    lappend pins {*}[all_registers -clock $clock -clock_pins]
  }
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    lappend pins [get_pins -of_objects $gate -filter "name == CLK"]
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew <= $bound} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$slew - [get_property $driver slew_max] > $bound * $share} {
      dict lappend found [get_full_name $net] [get_full_name $pin]
    }
  }
  return $found
}

# A buffer in front of each cluster (pins within reach um of its first pin) of slow clock pins on a
# net; returns the nets that changed.
proc buffer_slow_clock_pins {bound share cell reach} {
  set block [ord::get_db_block]
  set nets {}
  dict for {net pins} [slow_clock_pins $bound $share] {
    set clusters {}
    foreach name [lsort -unique $pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
      lassign [$inst getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] x0 y0 members
        if {abs($x - $x0) + abs($y - $y0) <= $reach} {
          lset clusters $i 2 [concat $members [list [list $name $x $y]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y [list [list $name $x $y]]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
      set loads [lmap m $members {lindex $m 0}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $cx $cy] \
        -buffer_name clock_slew]
      set inst [$block findInst [get_full_name $buffer]]
      puts "slew: $net: [get_full_name $buffer] at ([format %.2f $cx], [format %.2f $cy]) drives $loads"
      lappend nets [$block findNet $net] [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}
