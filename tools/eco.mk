ECO_TABLE_DIR  := $(ECO_DIR)/pnr/mvp_table
ECO_VIEWS_DIR  := $(ECO_TABLE_DIR)/abstract

# The release's layout is read where its build left it, by absolute path, so that make takes it as
# it stands and never rebuilds it for the ECO.
FROZEN_TABLE   := $(abspath $(TABLE_DIR))
FROZEN_TOP     := $(abspath $(TOP_DIR))

.PHONY: pnr-table-eco route-table-eco views-table-eco
pnr-table-eco: $(ECO_TABLE_DIR)/3_place.odb
route-table-eco: $(ECO_TABLE_DIR)/6_final.odb
views-table-eco: $(ECO_VIEWS_DIR)/mvp_table.lef $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/mvp_table_$(corner).lib)

# PARTITION ECO
$(ECO_TABLE_DIR)/1_floorplan.odb: $(call content,flow/eco/mvp_table/floorplan.tcl flow/mvp_table/settings.tcl \
    $(PNR_COMMON) flow/common/sizes.tcl flow/common/scan_swap.tcl $(ECO_TABLE_NETLIST) $(FROZEN_TABLE)/1_floorplan.def)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/eco/mvp_table/floorplan.tcl,1_floorplan,NETLIST=$(ECO_TABLE_NETLIST) \
	  FROZEN_DEF=$(FROZEN_TABLE)/1_floorplan.def)

$(ECO_TABLE_DIR)/2_pdn.odb: $(call content,flow/common/pdn_table.tcl flow/mvp_table/settings.tcl $(PNR_COMMON) \
    $(ECO_TABLE_DIR)/1_floorplan.odb)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/common/pdn_table.tcl,2_pdn)

$(ECO_TABLE_DIR)/2_pdn.def: $(ECO_TABLE_DIR)/2_pdn.odb

# Placement waits for the floorplan check, so that nothing is placed on an outline, pin or grid
# other than the release's.
$(ECO_TABLE_DIR)/3_place.odb: $(call content,flow/mvp_table/place.tcl flow/mvp_table/settings.tcl $(PNR_PLACE) \
    $(TABLE_SDCS) $(ECO_TABLE_DIR)/2_pdn.odb) | $(ECO_TABLE_DIR)/2_pdn_frozen.txt
	$(call pnr_run,$(ECO_TABLE_DIR),flow/mvp_table/place.tcl,3_place,SDC=$(TABLE_SDC))

$(ECO_TABLE_DIR)/4_cts.odb: $(call content,flow/common/cts.tcl $(TABLE_DEPS) $(ECO_TABLE_DIR)/3_place.odb)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/common/cts.tcl,4_cts,$(call TABLE_STAGE,3_place))

$(ECO_TABLE_DIR)/5_1_global.odb: $(call content,flow/common/global_route.tcl $(TABLE_DEPS) $(ECO_TABLE_DIR)/4_cts.odb)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/common/global_route.tcl,5_1_global,$(call TABLE_STAGE,4_cts))

$(ECO_TABLE_DIR)/5_route.odb: $(call content,flow/common/route.tcl $(TABLE_DEPS) $(ECO_TABLE_DIR)/5_1_global.odb)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/common/route.tcl,5_route,$(call TABLE_STAGE,5_1_global))

# A scripted ECO stage on the routed partition puts back the input buffers that the tree stage's
# repairs took away from some pins (flow/eco/mvp_table/port_buffers.tcl).
$(ECO_TABLE_DIR)/5_2_ports.odb: $(call content,flow/eco/mvp_table/port_buffers.tcl $(TABLE_DEPS) $(ECO_TABLE_DIR)/5_route.odb)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/eco/mvp_table/port_buffers.tcl,5_2_ports,$(call TABLE_STAGE,5_route))

# The stage's guard alone: it passes on the final partition and fails on the routed one before the
# stage, whose cfg_threshold inputs have their loads 47 to 77 um from the pins.
.PHONY: check-eco-ports check-eco-ports-selftest
ECO_PORT_CHECK = KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_TABLE_DIR) \
  LAYOUT_STEPS=tools/layout_steps.tcl CHECK_ONLY=1 $(call TABLE_STAGE,$(1)) \
  $(PNR) -threads $(PNR_THREADS) -exit flow/eco/mvp_table/port_buffers.tcl > $(ECO_TABLE_DIR)/$(2).log 2>&1
check-eco-ports: $(ECO_TABLE_DIR)/6_final.odb
	$(call ECO_PORT_CHECK,6_final,check_ports) || { tail -3 $(ECO_TABLE_DIR)/check_ports.log; exit 1; }
	grep '^port_buffers:' $(ECO_TABLE_DIR)/check_ports.log
check-eco-ports-selftest: $(ECO_TABLE_DIR)/5_route.odb
	! $(call ECO_PORT_CHECK,5_route,check_ports_selftest)
	grep -q '^port_buffers: [1-9][0-9]* data inputs with a load more than' $(ECO_TABLE_DIR)/check_ports_selftest.log
	grep '^Error: .*data inputs without a buffer near the pin' $(ECO_TABLE_DIR)/check_ports_selftest.log

$(ECO_TABLE_DIR)/6_final.odb: $(call content,flow/common/finish.tcl $(TABLE_DEPS) $(ECO_TABLE_DIR)/5_2_ports.odb)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/common/finish.tcl,6_final,$(call TABLE_STAGE,5_2_ports))

$(ECO_TABLE_DIR)/6_final.def $(ECO_TABLE_DIR)/6_final.spef $(ECO_TABLE_DIR)/6_final.v: $(ECO_TABLE_DIR)/6_final.odb

# One session a corner, as for the release.
$(ECO_VIEWS_DIR)/mvp_table_%.lib: $(call content,flow/mvp_table/abstract.tcl $(PNR_COMMON) $(TABLE_SDCS) \
    $(ECO_TABLE_DIR)/6_final.odb)
	$(call pnr_run,$(ECO_TABLE_DIR),flow/mvp_table/abstract.tcl,7_abstract_$*,SDC=$(TABLE_SDC) CORNER=$* INPUT=6_final)

$(ECO_VIEWS_DIR)/mvp_table.lef: $(ECO_VIEWS_DIR)/mvp_table_SS.lib
