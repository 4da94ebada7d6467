source flow/common/settings.tcl
source flow/mvp_top/settings.tcl
source flow/common/kit.tcl
set lef $::env(LEF)
read_db $::env(LAYOUT)/6_final.odb
write_abstract_lef -bloat_occupied_layers $lef.raw

# SUPPLY PINS
# The core's grid lands on the top's own M8 and M9 straps, which carry nothing but power. Each
# strap becomes a shape of its net's pin, and those layers keep no obstruction, so that the core
# can also cross the block between the straps.
proc strap_shapes {net_name layers} {
  set net [[ord::get_db_block] findNet $net_name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $layers} {
        dict lappend shapes $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          ord::dbu_to_microns $value
        }]
      }
    }
  }
  return $shapes
}

proc supply_pins_from_straps {source target layers} {
  set stream [open $source]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set section ""
  set skip 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section [expr {$pin in {VDD VSS} ? "supply" : "pin"}]
      set written 0
    } elseif {[regexp {^\s*OBS\y} $line]} {
      set section obs
    }

    # The first port of a supply pin is written again from the straps, and any other is dropped.
    if {$section eq "supply" && [regexp {^(\s*)PORT\y} $line -> indent]} {
      if {!$written} {
        lappend out $line
        dict for {layer rects} [strap_shapes $pin $layers] {
          lappend out "$indent  LAYER $layer ;"
          foreach rect $rects {
            lappend out [format "%s    RECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
          }
        }
        lappend out "${indent}END"
        set written 1
      }
      set skip 1
      continue
    }
    if {$skip} {
      if {[regexp {^\s*END\s*$} $line]} {
        set skip 0
      }
      continue
    }

    # Obstructions on those layers are dropped.
    if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer in $layers}]
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set dropping 0
      set section ""
    }
    if {$dropping} {
      continue
    }
    lappend out $line
  }
  set stream [open $target w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
}

supply_pins_from_straps $lef.raw $lef {M8 M9}
file delete $lef.raw
