source flow/common/settings.tcl
source flow/mvp_top/settings.tcl
source flow/common/kit.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_pdn.odb
read_kit_liberty SS
read_liberty $::env(PARTITION_VIEWS)/${partition}_SS.lib
read_sdc $::env(SDC)

# PORT REGISTERS
# The execute and flush inputs cross the north partitions on M7 and leave about 500 ps from the pin
# to the register that takes them. Global placement drew the capture registers of lanes 2 to 7 up
# to 100 um east towards the window memories, where their input routes took 565 ps (run r21). Each
# register whose data input is such a pin therefore goes under its pin, at the spine's north edge,
# before the scan chains are stitched and again after the last global placement; legalization
# spreads them over the nearest rows.
set port_register_ports {exe_* flush_*}
proc place_port_registers {} {
  set block [ord::get_db_block]
  set edge_y ""
  foreach name {u_table0 u_table2} {
    set y [ord::dbu_to_microns [[[$block findInst $name] getBBox] yMin]]
    set edge_y [expr {$edge_y eq "" ? $y : min($edge_y, $y)}]
  }
  set y [ord::microns_to_dbu [expr {$edge_y - $::macro_halo - 1.0}]]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $::port_register_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # Buffers that synthesis or the placer's repair put on the way are followed to the register.
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "D" && [string match {*DF*} $master]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  puts "place: $moved port registers moved under their pins"
}

source flow/common/place.tcl
