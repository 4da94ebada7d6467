# ARGUMENTS
set options [dict create threads 8 leak_price 0.04 slvt_max_pct 25 blackbox "" view ""]
foreach word $argv {
    set split [string first = $word]
    if {$split < 1} { error "synth.tcl: expected key=value, got '$word'" }
    dict set options [string range $word 0 $split-1] [string range $word $split+1 end]
}
foreach key {top out files sdc kit} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
dict for {key value} $options { set $key $value }
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The slow corner gives the timing. Standard cells go first because the first library sets the units (ps, fF).
foreach liberty [lsort [glob $kit/lib/SS/*.lib]] {
    read_liberty $liberty
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $kit/macros/$macro.lib
}
if {$view ne ""} {
    read_liberty $view
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach layout [lsort [glob $kit/lef/asap7sc7p5t_28_*.lef $kit/macros/*.lef]] {
    read_lef $layout
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates come only from the RTL and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
unset_dont_use ICGx1_ASAP7_75t_*
set_layout_estimate -figures [list leak_price $leak_price]

# DESIGN
set source_files {}
set list [open $files]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend source_files [string trim $line] }
}
close $list
if {$blackbox ne ""} {
    read_rtl -top $top -blackbox $blackbox {*}$source_files
} else {
    read_rtl -top $top {*}$source_files
}

# Registers keep their names and polarity so that signoff's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv

# COUNTS
set counts [dict create cells 0 flops 0 clock_gates 0 slvt 0 cell_area 0.0 macro_area 0.0]
set macros [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property [get_lib_cells $master] area]
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        if {$flavour eq "SL"} { dict incr counts slvt }
        if {[regexp {^(DFF|SDF)} $master]} { dict incr counts flops }
        if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
    } else {
        dict incr macros $master
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    }
}
set cells [dict get $counts cells]
set slvt_pct [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0.0}]

set summary [open $out/summary.txt w]
puts $summary "level $top"
puts $summary "cells [dict get $counts cells]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "slvt_cells [dict get $counts slvt]"
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "cell_area_um2 %.1f" [dict get $counts cell_area]]
puts $summary [format "macro_area_um2 %.1f" [dict get $counts macro_area]]
dict for {master number} $macros { puts $summary "macro $master $number" }
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
puts $summary "leak_price $leak_price"
close $summary

# NETLIST
# A netlist over the SLVT share is kept under another name, so no later step takes it.
if {$slvt_pct > $slvt_max_pct} {
    write_netlist $out/$top.slvt_over.v
    puts stderr [format "synth.tcl: SLVT is %.1f%% of %d cells, over %s%%; raise leak_price (now %s)" \
        $slvt_pct $cells $slvt_max_pct $leak_price]
    exit 1
}
write_netlist $out/$top.v
