# SCAN FLOP SWAP
# The scan twins have the same D, CLK and QN pins plus SE and SI, so every flop is built again
# under its own name with its nets; SE joins scan_en now and SI waits for the stitch.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_master $master]
  if {$twin eq $master} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# NON-SCAN FLOPS
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  set allowed 0
  foreach pattern $sync_flop_masters {
    if {[string match $pattern $master]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend unscanned "[$inst getName] ($master)"
  }
}
if {[llength $unscanned]} {
  error "scan: [llength $unscanned] flops have no scan twin, such as [lindex $unscanned 0]"
}
puts "scan: $swapped flops swapped to scan flops"
