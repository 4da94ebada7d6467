source flow/common/settings.tcl
source flow/mvp_table/settings.tcl
source flow/common/kit.tcl
source flow/common/sizes.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

# DESIGN
read_kit_lef
read_verilog $::env(NETLIST)
link_design $design

# FROZEN FLOORPLAN
# The frozen DEF also holds the release's nets and cells, which the new netlist does not have, so
# a copy without them is read: die, rows as the taps cut them, tracks, pins and the fixed macros.
set source [open $::env(FROZEN_DEF)]
set lines [split [read -nonewline $source] "\n"]
close $source
set kept {}
set macros {}
set section ""
foreach line $lines {
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (COMPONENTS|NETS)$} $line]} {
    if {$section eq "COMPONENTS"} {
      lappend kept "COMPONENTS [llength $macros] ;" {*}$macros "END COMPONENTS"
    }
    set section ""
    continue
  }
  if {$section eq ""} {
    lappend kept $line
  } elseif {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+) } $line -> master] && $master in $macro_masters} {
    lappend macros $line
  }
}
set frozen $results/1_frozen.def
set target [open $frozen w]
puts $target [join $kept "\n"]
close $target
read_def -floorplan_initialize $frozen

# Every port and macro must have taken its place from the frozen floorplan.
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend missing "port [$bterm getName]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend missing "macro [$inst getName]"
  }
}
if {[llength $missing]} {
  error "eco floorplan: [llength $missing] not placed by the frozen floorplan, such as [lindex $missing 0]"
}

# The release placed its macros with place_macro, which locks them. DEF knows only FIXED, which reads
# back as FIRM, so they are locked again as in the release's database.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco floorplan: [llength [$block getBTerms]] ports and [llength $macros] macros placed as frozen"

# TAPS
# The same command as in the release, on rows that it has already cut, gives the same taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN
source flow/common/scan_swap.tcl

# The outline is frozen, so the new logic only raises the utilization.
lassign [design_area] cells macro_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {$cells * (1.0 + [dict get $area_growth $design]) + $macro_area}]
puts [format "eco floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of the core with growth (planned %.0f%%)" \
  $cells $macro_area [expr {100.0 * $used / $core_area}] [expr {100.0 * $utilization}]]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
