source flow/common/settings.tcl
source flow/mvp_table/settings.tcl
source flow/common/kit.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_pdn.odb
read_kit_liberty SS
read_sdc $::env(SDC)

source flow/common/place.tcl
