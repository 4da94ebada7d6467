PNR            ?= laypnr
PNR_THREADS    ?= 8
KIT            ?= build/kit
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR        ?= build/pnr
TABLE_NETLIST  ?= build/synth/mvp_table/mvp_table.v
TOP_NETLIST    ?= build/synth/mvp_top/mvp_top.v
TABLE_SDC      ?= constraints/mvp_table.func.sdc
TOP_SDC        ?= constraints/mvp_top.func.sdc
TABLE_SDCS     := constraints/mvp_table.func.sdc constraints/mvp_table.common.sdc
TOP_SDCS       := constraints/mvp_top.func.sdc constraints/mvp_top.common.sdc

TABLE_DIR      := $(PNR_DIR)/mvp_table
TOP_DIR        := $(PNR_DIR)/mvp_top
VIEWS_DIR      := $(TABLE_DIR)/abstract
PNR_COMMON     := flow/common/settings.tcl flow/common/kit.tcl
PNR_FLOORPLAN  := $(PNR_COMMON) flow/common/sizes.tcl flow/common/macros.tcl flow/common/pins.tcl \
                  flow/common/scan_swap.tcl
PNR_PLACE      := $(PNR_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl
PNR_STAGE      := $(PNR_COMMON) flow/common/load.tcl flow/common/report.tcl tools/layout_steps.tcl

# $(call pnr_run,level folder,script,log name,extra environment)
# A stage fails on a constraint that matches nothing. STA-1122 is left out: it tells of a fast-corner
# Liberty arc that the slow corner's cell lacks, in sessions that load both.
define pnr_run
	@mkdir -p $(1)
	KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(1) LAYOUT_STEPS=tools/layout_steps.tcl $(4) $(PNR) -threads $(PNR_THREADS) -exit $(2) > $(1)/$(3).log 2>&1 \
	  || { tail -20 $(1)/$(3).log; exit 1; }
	! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches no|no such|does nothing)' $(1)/$(3).log \
	  | grep -v 'STA-1122'
endef

.PHONY: pnr-table pnr-table-route pnr-top pnr-top-route pnr-views
pnr-table: $(TABLE_DIR)/3_place.odb
pnr-table-route: $(TABLE_DIR)/6_final.odb
pnr-views: $(VIEWS_DIR)/mvp_table.lef $(VIEWS_DIR)/mvp_table_SS.lib $(VIEWS_DIR)/mvp_table_FF.lib $(VIEWS_DIR)/mvp_table_TT.lib
pnr-top: $(TOP_DIR)/3_place.odb
pnr-top-route: $(TOP_DIR)/6_final.odb

# PARTITION
$(TABLE_DIR)/1_floorplan.odb: $(call content,flow/mvp_table/floorplan.tcl flow/mvp_table/settings.tcl $(PNR_FLOORPLAN) \
    $(TABLE_NETLIST) $(TOP_NETLIST))
	$(call pnr_run,$(TABLE_DIR),flow/mvp_table/floorplan.tcl,1_floorplan,NETLIST=$(TABLE_NETLIST) TOP_NETLIST=$(TOP_NETLIST))

$(TABLE_DIR)/2_pdn.odb: $(call content,flow/common/pdn_table.tcl flow/mvp_table/settings.tcl $(PNR_COMMON) $(TABLE_DIR)/1_floorplan.odb)
	$(call pnr_run,$(TABLE_DIR),flow/common/pdn_table.tcl,2_pdn)

$(TABLE_DIR)/3_place.odb: $(call content,flow/mvp_table/place.tcl flow/mvp_table/settings.tcl $(PNR_PLACE) $(TABLE_SDCS) \
    $(TABLE_DIR)/2_pdn.odb)
	$(call pnr_run,$(TABLE_DIR),flow/mvp_table/place.tcl,3_place,SDC=$(TABLE_SDC))

TABLE_STAGE    = LEVEL=mvp_table SDC=$(TABLE_SDC) INPUT=$(1)
TABLE_DEPS     := flow/mvp_table/settings.tcl $(PNR_STAGE) $(TABLE_SDCS)

$(TABLE_DIR)/4_cts.odb: $(call content,flow/common/cts.tcl $(TABLE_DEPS) $(TABLE_DIR)/3_place.odb)
	$(call pnr_run,$(TABLE_DIR),flow/common/cts.tcl,4_cts,$(call TABLE_STAGE,3_place))

$(TABLE_DIR)/5_1_global.odb: $(call content,flow/common/global_route.tcl $(TABLE_DEPS) $(TABLE_DIR)/4_cts.odb)
	$(call pnr_run,$(TABLE_DIR),flow/common/global_route.tcl,5_1_global,$(call TABLE_STAGE,4_cts))

$(TABLE_DIR)/5_route.odb: $(call content,flow/common/route.tcl $(TABLE_DEPS) $(TABLE_DIR)/5_1_global.odb)
	$(call pnr_run,$(TABLE_DIR),flow/common/route.tcl,5_route,$(call TABLE_STAGE,5_1_global))

# The routed partition gets back the input buffers that the tree stage's repairs took from its pins
# (flow/mvp_table/port_buffers.tcl).
$(TABLE_DIR)/5_2_ports.odb: $(call content,flow/mvp_table/port_buffers.tcl $(TABLE_DEPS) $(TABLE_DIR)/5_route.odb)
	$(call pnr_run,$(TABLE_DIR),flow/mvp_table/port_buffers.tcl,5_2_ports,$(call TABLE_STAGE,5_route))

$(TABLE_DIR)/6_final.odb: $(call content,flow/common/finish.tcl $(TABLE_DEPS) $(TABLE_DIR)/5_2_ports.odb)
	$(call pnr_run,$(TABLE_DIR),flow/common/finish.tcl,6_final,$(call TABLE_STAGE,5_2_ports))

# The stage's guard alone: it must pass on the final partition, and fail on the routed one before
# the stage wherever that has a far input.
.PHONY: check-ports check-ports-selftest
PORT_CHECK = KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TABLE_DIR) \
  LAYOUT_STEPS=tools/layout_steps.tcl CHECK_ONLY=1 $(call TABLE_STAGE,$(1)) \
  $(PNR) -threads $(PNR_THREADS) -exit flow/mvp_table/port_buffers.tcl > $(TABLE_DIR)/$(2).log 2>&1
check-ports: $(TABLE_DIR)/6_final.odb
	$(call PORT_CHECK,6_final,check_ports) || { tail -3 $(TABLE_DIR)/check_ports.log; exit 1; }
	grep '^port_buffers:' $(TABLE_DIR)/check_ports.log
check-ports-selftest: $(TABLE_DIR)/5_route.odb
	! $(call PORT_CHECK,5_route,check_ports_selftest)
	grep -q '^port_buffers: [1-9][0-9]* data inputs with a load more than' $(TABLE_DIR)/check_ports_selftest.log
	grep '^Error: .*data inputs without a buffer near the pin' $(TABLE_DIR)/check_ports_selftest.log

$(TABLE_DIR)/6_final.def $(TABLE_DIR)/6_final.spef $(TABLE_DIR)/6_final.v: $(TABLE_DIR)/6_final.odb

# One session a corner, since a model written with several corners loaded takes the slow
# corner's clock-to-output into every one. The views come from the routed partition.
$(VIEWS_DIR)/mvp_table_%.lib: $(call content,flow/mvp_table/abstract.tcl $(PNR_COMMON) $(TABLE_SDCS) $(TABLE_DIR)/6_final.odb)
	$(call pnr_run,$(TABLE_DIR),flow/mvp_table/abstract.tcl,7_abstract_$*,SDC=$(TABLE_SDC) CORNER=$* INPUT=6_final)

$(VIEWS_DIR)/mvp_table.lef: $(VIEWS_DIR)/mvp_table_SS.lib

# TOP
$(TOP_DIR)/1_floorplan.odb: $(call content,flow/mvp_top/floorplan.tcl flow/mvp_top/settings.tcl $(PNR_FLOORPLAN) \
    flow/pins/mvp_top.pins $(TOP_NETLIST) $(VIEWS_DIR)/mvp_table.lef)
	$(call pnr_run,$(TOP_DIR),flow/mvp_top/floorplan.tcl,1_floorplan,NETLIST=$(TOP_NETLIST) PARTITION_VIEWS=$(VIEWS_DIR))

$(TOP_DIR)/2_pdn.odb: $(call content,flow/common/pdn_top.tcl flow/mvp_top/settings.tcl $(PNR_COMMON) $(TOP_DIR)/1_floorplan.odb)
	$(call pnr_run,$(TOP_DIR),flow/common/pdn_top.tcl,2_pdn)

$(TOP_DIR)/3_place.odb: $(call content,flow/mvp_top/place.tcl flow/mvp_top/settings.tcl $(PNR_PLACE) $(TOP_SDCS) \
    $(TOP_DIR)/2_pdn.odb $(VIEWS_DIR)/mvp_table_SS.lib)
	$(call pnr_run,$(TOP_DIR),flow/mvp_top/place.tcl,3_place,SDC=$(TOP_SDC) PARTITION_VIEWS=$(VIEWS_DIR))

TOP_STAGE      = LEVEL=mvp_top SDC=$(TOP_SDC) PARTITION_VIEWS=$(VIEWS_DIR) INPUT=$(1)
TOP_DEPS       := flow/mvp_top/settings.tcl $(PNR_STAGE) $(TOP_SDCS) $(VIEWS_DIR)/mvp_table_SS.lib \
                  $(VIEWS_DIR)/mvp_table_FF.lib

$(TOP_DIR)/4_cts.odb: $(call content,flow/common/cts.tcl tools/noise_cures.tcl tools/repair_prices.tcl $(TOP_DEPS) $(TOP_DIR)/3_place.odb)
	$(call pnr_run,$(TOP_DIR),flow/common/cts.tcl,4_cts,$(call TOP_STAGE,3_place))
	$(call pnr_run,$(TOP_DIR),tools/noise_cures.tcl,4_cts_noise,INPUT=4_cts)
	$(call pnr_run,$(TOP_DIR),tools/repair_prices.tcl,4_cts_prices,INPUT=4_cts)

$(TOP_DIR)/5_1_global.odb: $(call content,flow/common/global_route.tcl tools/setup_pass.tcl $(TOP_DEPS) $(TOP_DIR)/4_cts.odb)
	$(call pnr_run,$(TOP_DIR),flow/common/global_route.tcl,5_1_global,$(call TOP_STAGE,4_cts) SETUP_PASS_HOOK=tools/setup_pass.tcl)

$(TOP_DIR)/5_route.odb: $(call content,flow/common/route.tcl $(TOP_DEPS) $(TOP_DIR)/5_1_global.odb)
	$(call pnr_run,$(TOP_DIR),flow/common/route.tcl,5_route,$(call TOP_STAGE,5_1_global))

# The routed top's ECO: router markers cleared, useful skew at clock gates and a last repair where
# setup misses, and nets whose M1 patches sit beside a cell's V0 routed again (see the script).
$(TOP_DIR)/5_2_eco.odb: $(call content,flow/common/eco_route.tcl flow/common/skew.tcl flow/common/slew.tcl flow/mvp_top/eco_settings.tcl \
    tools/eco_steps.tcl $(TOP_DEPS) $(TOP_DIR)/5_route.odb)
	$(call pnr_run,$(TOP_DIR),flow/common/eco_route.tcl,5_2_eco,$(call TOP_STAGE,5_route) ECO_STEPS=tools/eco_steps.tcl)

# The routed top's SLVT share brought within the requirements by LVT twins where setup slack allows.
$(TOP_DIR)/5_3_vt.odb: $(call content,flow/mvp_top/vt_share.tcl $(TOP_DEPS) $(TOP_DIR)/5_2_eco.odb)
	$(call pnr_run,$(TOP_DIR),flow/mvp_top/vt_share.tcl,5_3_vt,$(call TOP_STAGE,5_2_eco))

$(TOP_DIR)/6_final.odb: $(call content,flow/common/finish.tcl $(TOP_DEPS) $(TOP_DIR)/5_3_vt.odb)
	$(call pnr_run,$(TOP_DIR),flow/common/finish.tcl,6_final,$(call TOP_STAGE,5_3_vt))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

# CONGESTION MAP
$(TOP_DIR)/reports/5_1_global_crowded.rpt: $(call content,tools/routability.tcl $(TOP_DIR)/5_1_global.odb)
	$(call pnr_run,$(TOP_DIR),tools/routability.tcl,5_1_crowded,$(call TOP_STAGE,5_1_global))


# HAND-OFF VIEWS
# The top's abstract and its timing model at each corner, each in a session of its own, from the
# final layout and the partition's own views. Both are named by absolute path, so that make takes
# them as they stand and never rebuilds the layout for the views.
HANDOFF_DIR    := build/handoff
FINAL_TOP      := $(CURDIR)/$(TOP_DIR)
FINAL_TABLE    := $(CURDIR)/$(TABLE_DIR)
FINAL_VIEWS    := $(CURDIR)/$(VIEWS_DIR)
HANDOFF_DEPS   := flow/handoff/timing_model.tcl flow/mvp_top/settings.tcl $(PNR_COMMON) $(TOP_SDCS) \
                  $(FINAL_TOP)/6_final.odb $(FINAL_TOP)/6_final.spef

# $(call handoff_model,folder,corner,keep driving cells)
handoff_model = $(call pnr_run,$(1),flow/handoff/timing_model.tcl,timing_model_$(2),LAYOUT=$(FINAL_TOP) \
  PARTITION_VIEWS=$(FINAL_VIEWS) SDC=$(TOP_SDC) CORNER=$(2) MODEL=$(1)/mvp_top_$(2).lib \
  ARRIVALS=$(1)/mvp_top_$(2).arrivals KEEP_DRIVING_CELLS=$(3))

$(HANDOFF_DIR)/mvp_top_%.lib: $(HANDOFF_DEPS) $(FINAL_VIEWS)/mvp_table_%.lib
	$(call handoff_model,$(HANDOFF_DIR),$*,0)

$(HANDOFF_DIR)/mvp_top.lef: flow/handoff/abstract.tcl flow/mvp_top/settings.tcl $(PNR_COMMON) $(FINAL_TOP)/6_final.odb
	$(call pnr_run,$(HANDOFF_DIR),flow/handoff/abstract.tcl,abstract,LAYOUT=$(FINAL_TOP) LEF=$@)

# A bad model for the consumer check's self-test, written with the ports' driving cells left in
$(HANDOFF_DIR)/selftest/mvp_top_%.lib: $(HANDOFF_DEPS) $(FINAL_VIEWS)/mvp_table_%.lib
	$(call handoff_model,$(HANDOFF_DIR)/selftest,$*,1)

$(foreach corner,SS TT FF,$(HANDOFF_DIR)/mvp_top_$(corner).arrivals $(HANDOFF_DIR)/selftest/mvp_top_$(corner).arrivals): \
  %.arrivals: %.lib
	test -s $@
