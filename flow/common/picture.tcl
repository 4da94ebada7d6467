source flow/common/kit.tcl
read_kit_lef
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# Cells, macros and pins without the rows and the supply grid
save_image -resolution $::env(RESOLUTION) -display_option {Rows/* false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
