# SCAN STITCH
# Each chain runs out from its ports in one band of flops and back in the next, so that both ends
# stay near the scan ports. Bands hold equal numbers of flops.
set block [ord::get_db_block]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set type [[$pin getMTerm] getSigType]
        if {$type eq "CLOCK" || $next eq "NULL"} {
          set next $pin
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops of one band in columns, up one column and down the next.
proc band_order {flops forward} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set column [expr {int(floor($x / $::scan_column_width))}]
    if {!$forward} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

# Flops behind one clock gate, or a flop on the clock's root net alone, with their center.
proc gate_groups {flops} {
  set groups [dict create]
  foreach flop $flops {
    set key [$flop getName]
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match $::clock_gate_master [[[$iterm getInst] getMaster] getName]]} {
        set key [[$iterm getInst] getName]
      }
    }
    dict lappend groups $key $flop
  }
  set result {}
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [center $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $members]
    lappend result [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  return $result
}

# A band of groups in columns by their centers, each group's flops together.
proc group_band_order {groups forward} {
  set keyed {}
  foreach group $groups {
    lassign $group x y members
    set column [expr {int(floor($x / $::scan_column_width))}]
    if {!$forward} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $members]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend order {*}[band_order [lindex $item 2] $forward]
  }
  return $order
}

# Chains with each clock gate's flops in one run: a shift path into a gated branch, whose clock
# comes later than its neighbours', then needs a hold cure only where the chain enters the group.
proc grouped_flop_chains {flops chains start_east} {
  set groups [lsort -index 1 -real [gate_groups $flops]]
  set bands [expr {2 * [llength $chains]}]
  set total [llength $flops]
  set band_groups {}
  set current {}
  set count 0
  set band 0
  foreach group $groups {
    lappend current $group
    incr count [llength [lindex $group 2]]
    if {$band < $bands - 1 && $count >= ($band + 1) * $total / $bands} {
      lappend band_groups $current
      set current {}
      incr band
    }
  }
  lappend band_groups $current
  while {[llength $band_groups] < $bands} {
    lappend band_groups {}
  }
  set result {}
  foreach {outbound inbound} $band_groups {
    set elements {}
    foreach flop [concat [group_band_order $outbound [expr {!$start_east}]] [group_band_order $inbound $start_east]] {
      lappend elements [list $flop SI QN]
    }
    lappend result $elements
  }
  return $result
}

proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# Chains for the flops of one clock: bands by height, then each chain takes two neighbouring bands.
proc flop_chains {flops chains start_east} {
  set by_height [lmap item [lsort -index 1 -real [lmap flop $flops {list $flop [lindex [center $flop] 1]}]] {lindex $item 0}]
  set result {}
  foreach {outbound inbound} [split_even $by_height [expr {2 * [llength $chains]}]] {
    set elements {}
    foreach flop [concat [band_order $outbound [expr {!$start_east}]] [band_order $inbound $start_east]] {
      lappend elements [list $flop SI QN]
    }
    lappend result $elements
  }
  return $result
}

proc drop_if_unused {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc output_net {element chain position} {
  lassign $element inst input output
  set iterm [$inst findITerm $output]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_$position"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc connect_input {element net} {
  lassign $element inst input output
  set iterm [$inst findITerm $input]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_if_unused $old
  }
  $iterm connect $net
}

proc stitch {chain elements} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach element $elements {
    connect_input $element $net
    set net [output_net $element $chain $position]
    incr position
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  drop_if_unused $old
  $port connect $net
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
foreach domain [dict keys $domains] {
  if {![dict exists $scan_domains $domain]} {
    error "scan: [llength [dict get $domains $domain]] scan flops on clock '$domain', which has no chain"
  }
}

# CHAINS
set report [open $results/scan_chains.txt w]
set start_east [expr {[lindex [port_center "scan_in\[0\]"] 0] > [ord::dbu_to_microns [[$block getCoreArea] xCenter]]}]
foreach {domain chains} $scan_domains {
  if {![dict exists $domains $domain]} {
    error "scan: no scan flop on clock $domain"
  }
  if {[info exists scan_gate_groups] && $scan_gate_groups} {
    set domain_chains [grouped_flop_chains [dict get $domains $domain] $chains $start_east]
  } else {
    set domain_chains [flop_chains [dict get $domains $domain] $chains $start_east]
  }
  foreach chain $chains elements $domain_chains {
    stitch $chain $elements
    puts "scan: chain $chain on $domain, [llength $elements] flops"
    foreach element $elements {
      puts $report "$chain $domain [[lindex $element 0] getName]"
    }
  }
}

# CHAINS THROUGH PARTITIONS
# Chain k runs through chain k of every partition in the RTL's order, so that each partition's scan
# inputs are driven as in the synthesized netlist, which the equivalence proof compares.
if {[info exists partition_chains]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command compare_instance_names $partitions]
  foreach chain $partition_chains {
    set elements {}
    foreach inst $partitions {
      lappend elements [list $inst "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    stitch $chain $elements
    puts "scan: chain $chain through [lmap element $elements {[lindex $element 0] getName}]"
    foreach element $elements {
      puts $report "$chain $partition [[lindex $element 0] getName]"
    }
  }
}
close $report
