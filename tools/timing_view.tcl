# SYNTHESIS VIEW OF A PARTITION
foreach liberty [lsort [glob $::env(KIT)/lib/SS/*.lib]] {
    read_liberty $liberty
}
foreach liberty [lsort [glob $::env(KIT)/macros/*.lib]] {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
write_timing_model -library_name $::env(TOP) -cell_name $::env(TOP) $::env(VIEW)
