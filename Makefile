SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

PYTHON ?= python3
KIT := build/kit
SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv

# CONTENT STAMPS
# A result depends on the stamps of its inputs, not on the inputs themselves. A stamp holds its
# file's SHA-256 and is rewritten only when that changes, so a checkout, a touch or a stage that
# writes the same bytes again redoes nothing after it. A stamp made for the first time takes its
# file's date, so results built before the stamp existed stay as they are.
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@ && touch -r $< $@; \
	 elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk

.PHONY: all kit synth-table synth-top check-macros check-macros-selftest equiv-table \
        cases check-cases check-model bench bench-4state reset-4state reset-4state-selftest pins \
        check-placed check-placed-selftest check-placed-final pin-listing check-slvt check-slvt-selftest scan-shift-table scan-shift-top scan-shift-selftest \
        pictures signoff-function signoff-early signoff-early-routed signoff ci ci-steps route-table views-table gds-table \
        route-top gds-top pictures-routed ir-budget ir-budget-selftest congestion-map-top \
        flat-timing flat-timing-selftest

all: bench check-macros pnr-top check-placed pictures

# KIT
# The script copies only the views whose content changed, and rewrites the manifest only then.
kit:
	$(PYTHON) scripts/kit_setup.py --out $(KIT)

$(KIT)/manifest.json: $(call content,scripts/kit_setup.py)
	$(PYTHON) scripts/kit_setup.py --out $(KIT)

# SYNTHESIS
TABLE_NETLIST := $(SYNTH_DIR)/mvp_table/mvp_table.v
TOP_NETLIST := $(SYNTH_DIR)/mvp_top/mvp_top.v
SYNTH_INPUTS := $(KIT)/manifest.json tools/synth.tcl scripts/design_files.py

synth-table: $(TABLE_NETLIST)
synth-top: $(TOP_NETLIST)

$(TABLE_NETLIST): $(call content,$(SYNTH_INPUTS) $(wildcard designs/mvp_table.json) \
                  $(shell $(PYTHON) scripts/design_files.py mvp_table) \
                  constraints/mvp_table.func.sdc constraints/mvp_table.common.sdc)
	$(call synthesize,mvp_table,constraints/mvp_table.func.sdc)

# The top sees each partition through a slow-corner view of the synthesized partition, unless a
# layout view is named.
TABLE_VIEW ?= $(SYNTH_DIR)/mvp_table/mvp_table_synth.lib

$(SYNTH_DIR)/mvp_table/mvp_table_synth.lib: $(call content,$(TABLE_NETLIST) tools/timing_view.tcl)
	$(call timing_view,mvp_table,constraints/mvp_table.func.sdc,$@)

$(TOP_NETLIST): $(call content,$(SYNTH_INPUTS) $(wildcard designs/mvp_top.json) \
                $(shell $(PYTHON) scripts/design_files.py mvp_top) \
                constraints/mvp_top.func.sdc constraints/mvp_top.common.sdc $(TABLE_VIEW))
	$(call synthesize,mvp_top,constraints/mvp_top.func.sdc,blackbox=mvp_table view=$(TABLE_VIEW))

# MACRO CHECK
MACRO_CHECK := $(PYTHON) scripts/check_macros.py --cells $(KIT)/lib/SS

check-macros: $(TABLE_NETLIST) $(TOP_NETLIST)
	$(MACRO_CHECK) --top mvp_table --count fakeram7_256x32=2 --count fakeram_256x64=6 \
	  --allow fakeram7_256x32 --allow fakeram_256x64 $(TABLE_NETLIST)
	$(MACRO_CHECK) --top mvp_top --count fakeram_256x64=8 --count fakeregfile_64x64=8 --count mvp_table=4 \
	  --allow fakeram_256x64 --allow fakeregfile_64x64 --allow mvp_table $(TOP_NETLIST)

# The check must refuse the withdrawn macro in this netlist.
check-macros-selftest: $(KIT)/manifest.json
	! $(MACRO_CHECK) tests/cases/withdrawn_macro.v

# EQUIVALENCE
equiv-table: $(TABLE_NETLIST)
	$(call equivalence,mvp_table,core_clk)


# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what the generator writes now.
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	for file in tests/cases/*.stim tests/cases/*.exp build/cases/*.stim build/cases/*.exp; do \
	  name=$${file#*/cases/}; \
	  cmp -s tests/cases/$$name build/cases/$$name || { echo "differs: $$name"; exit 1; }; \
	done

check-model:
	$(PYTHON) model/test_model.py

# TESTBENCH
bench:
	tb/run.sh all

BENCH_FILES := $(filter-out rtl/models/%,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv) tb/models/icg_cell.sv tb/mvp_tb.sv
TESTS := workload reset_core reset_ring flush ring loops slots collide classes window memory random

bench-4state:
	mkdir -p build/tb/four_state
	printf '%s\n' $(BENCH_FILES) > build/tb/four_state/files.f
	$(foreach test,$(TESTS),$(call four_state,build/tb/four_state/files.f,$(test)) && ) true

# RESET FROM UNKNOWN STATE
RESET_FILES := $(filter-out rtl/models/%,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv) tb/models/icg_cell.sv \
               tb/mvp_reset_tb.sv
RESET_BAD := build/tb/reset_bad

reset-4state:
	mkdir -p build/tb/reset
	printf '%s\n' $(RESET_FILES) > build/tb/reset/files.f
	$(call reset_four_state,build/tb/reset/files.f)

# The bench must fail on a copy of the top whose initialization counter keeps its value under reset.
reset-4state-selftest:
	mkdir -p $(RESET_BAD)
	sed "s/lines_sampled <= '0;/lines_sampled <= lines_sampled;/" rtl/mvp_top.sv > $(RESET_BAD)/mvp_top.sv
	! cmp -s rtl/mvp_top.sv $(RESET_BAD)/mvp_top.sv
	printf '%s\n' $(patsubst rtl/mvp_top.sv,$(RESET_BAD)/mvp_top.sv,$(RESET_FILES)) > $(RESET_BAD)/files.f
	! $(call reset_four_state,$(RESET_BAD)/files.f) > $(RESET_BAD)/run.log 2>&1
	grep 'RESET FAIL' $(RESET_BAD)/run.log
	grep -m 1 'ERROR: pred_valid or pred_confident is unknown' $(RESET_BAD)/run.log

# LAYOUT
include tools/pnr.mk

pins: flow/pins/mvp_top.pins

flow/pins/mvp_top.pins: $(call content,flow/pins/make_pins.py rtl/mvp_top.sv)
	$(PYTHON) flow/pins/make_pins.py -o $@

CHECK_PLACED := $(PYTHON) scripts/check_placed.py --kit $(KIT)

check-placed: $(TABLE_DIR)/3_place.odb
	$(CHECK_PLACED) --level mvp_table --def $(TABLE_DIR)/3_place.def
	if [ -f $(TOP_DIR)/3_place.def ]; then \
	  $(CHECK_PLACED) --level mvp_top --def $(TOP_DIR)/3_place.def --lef $(VIEWS_DIR)/mvp_table.lef; fi

# The check must pass the good case and fail the bad one on exactly the listed checks.
check-placed-selftest: $(KIT)/manifest.json
	$(CHECK_PLACED) --level mvp_table --def tests/cases/check_placed/good.def --lef tests/cases/check_placed/cells.lef
	$(CHECK_PLACED) --level mvp_top --pins-only --def tests/cases/check_placed/top_good.def --pins tests/cases/check_placed/top.pins
	! $(CHECK_PLACED) --level mvp_table --def tests/cases/check_placed/bad.def --lef tests/cases/check_placed/cells.lef \
	  > build/check_placed_bad.txt
	! $(CHECK_PLACED) --level mvp_top --pins-only --def tests/cases/check_placed/top_bad.def --pins tests/cases/check_placed/top.pins \
	  >> build/check_placed_bad.txt
	grep '^FAIL [a-z]' build/check_placed_bad.txt | awk '{print $$2}' | tr -d ':' | sort \
	  | diff - <(sort tests/cases/check_placed/bad.expect)

# The routed top's pins against the pin file, read where the flow left them and never rebuilt here
check-placed-final:
	$(CHECK_PLACED) --level mvp_top --pins-only --def $(TOP_DIR)/6_final.def --pins flow/pins/mvp_top.pins

# PIN LISTING of the routed top beside doc/interface.rst, for the run that made the DEF
PIN_LISTING_RUN ?= r25

pin-listing:
	$(PYTHON) scripts/pin_listing.py --pins flow/pins/mvp_top.pins --def $(TOP_DIR)/6_final.def \
	  --run $(PIN_LISTING_RUN) -o doc/pins.rst

# SLVT SHARE of every layout that exists, and the check's own bad case
check-slvt: $(TABLE_DIR)/3_place.odb
	$(PYTHON) scripts/check_slvt.py $(wildcard $(TABLE_DIR)/3_place.def $(TABLE_DIR)/6_final.def \
	  $(TOP_DIR)/3_place.def $(TOP_DIR)/6_final.def)

check-slvt-selftest:
	! $(PYTHON) scripts/check_slvt.py tests/cases/slvt/heavy.def

# SCAN SHIFT
SCAN_THREADS ?= 8
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --cells $(KIT)/lib/SS --model tb/models/icg_cell.sv \
              $(foreach model,$(wildcard rtl/models/*.sv),--model $(model)) --threads $(SCAN_THREADS)

scan-shift-table: $(TABLE_DIR)/3_place.odb
	$(SCAN_SHIFT) --netlist $(TABLE_DIR)/3_place.v --chains $(TABLE_DIR)/scan_chains.txt --out build/scan/mvp_table

scan-shift-top: $(TOP_DIR)/3_place.odb
	$(SCAN_SHIFT) --netlist $(TOP_DIR)/3_place.v --chains $(TOP_DIR)/scan_chains.txt \
	  --partition mvp_table=$(TABLE_DIR)/3_place.v:$(TABLE_DIR)/scan_chains.txt \
	  --clock core_clk --clock ring_clk --out build/scan/mvp_top

# The shift must fail on a copy of the partition with one link of chain 2 cut, and on no other chain.
scan-shift-selftest: $(TABLE_DIR)/3_place.odb
	! $(SCAN_SHIFT) --netlist $(TABLE_DIR)/3_place.v --chains $(TABLE_DIR)/scan_chains.txt \
	  --cut 2:400 --out build/scan/cut > build/scan/cut.txt
	grep '^FAIL' build/scan/cut.txt | cut -d: -f1 | diff - <(echo 'FAIL chain 2')

PICTURE = KIT_DIR=$(KIT) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl

pictures: $(TABLE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	DEF=$(TABLE_DIR)/3_place.def IMAGE=$(TABLE_DIR)/3_place.png RESOLUTION=0.1 $(PICTURE)
	DEF=$(TOP_DIR)/3_place.def IMAGE=$(TOP_DIR)/3_place.png RESOLUTION=0.25 BLOCK_LEF=$(VIEWS_DIR)/mvp_table.lef $(PICTURE)

# ROUTED PARTITION
route-table: pnr-table-route
views-table: pnr-views
gds-table: $(TABLE_DIR)/6_final.gds

# The stream takes the cells' layouts from the kit. The SRAMs have none, so their cells stay empty
# and the sign-off reads them as black boxes.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call gds_merge,level folder,top,macro LEFs,block layouts)
define gds_merge
	$(LAYOUT_PYTHON) flow/common/gds.py --def $(1)/6_final.def --top $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(CELL_LEFS) $(3),--lef $(lef)) $(foreach gds,$(4),--block $(gds)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --allow-empty 'fakeram.*|fakeregfile.*' -o $(1)/6_final.gds > $(1)/6_final_gds.log 2>&1 \
	  || { grep -v '^Warning' $(1)/6_final_gds.log | tail -20; exit 1; }
	tail -1 $(1)/6_final_gds.log
endef

$(TABLE_DIR)/6_final.gds: $(call content,flow/common/gds.py $(TABLE_DIR)/6_final.odb)
	$(call gds_merge,$(TABLE_DIR),mvp_table,$(KIT)/macros/fakeram_256x64.lef $(KIT)/macros/fakeram7_256x32.lef)

# ROUTED TOP
route-top: pnr-top-route
gds-top: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/6_final.gds: $(call content,flow/common/gds.py $(TOP_DIR)/6_final.odb $(TABLE_DIR)/6_final.gds)
	$(call gds_merge,$(TOP_DIR),mvp_top,$(KIT)/macros/fakeram_256x64.lef $(KIT)/macros/fakeregfile_64x64.lef \
	  $(VIEWS_DIR)/mvp_table.lef,$(TABLE_DIR)/6_final.gds)

pictures-routed: $(TABLE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	DEF=$(TABLE_DIR)/6_final.def IMAGE=$(TABLE_DIR)/6_final.png RESOLUTION=0.1 $(PICTURE)
	DEF=$(TOP_DIR)/6_final.def IMAGE=$(TOP_DIR)/6_final.png RESOLUTION=0.8 BLOCK_LEF=$(VIEWS_DIR)/mvp_table.lef $(PICTURE)

# The top's crowded areas after global routing, over its blocks and macros
congestion-map-top: $(TOP_DIR)/reports/5_1_global_crowded.rpt
	$(LAYOUT_PYTHON) scripts/congestion_map.py --def $(TOP_DIR)/5_1_global.def --block mvp_table \
	  --lef $(KIT)/macros/fakeram_256x64.lef --lef $(KIT)/macros/fakeregfile_64x64.lef --lef $(VIEWS_DIR)/mvp_table.lef \
	  --report $< -o $(TOP_DIR)/5_1_crowded.png

# FLAT TIMING
# The top and its four partitions timed flat from their netlists and SPEFs, setup at SS and hold at FF.
FLAT_TIMING := $(PYTHON) scripts/flat_timing.py --kit $(KIT)
FLAT_CASE := tests/cases/flat_timing
FLAT_SELFTEST := build/flat_timing/selftest
FLAT_CASE_INPUTS := --top flat_top --instances u_part0 u_part1 --top-netlist $(FLAT_CASE)/top.v \
                    --partition-netlist $(FLAT_CASE)/part.v --sdc $(FLAT_CASE)/top.sdc

flat-timing: $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TABLE_DIR)/6_final.v $(TABLE_DIR)/6_final.spef \
             $(KIT)/manifest.json
	$(FLAT_TIMING) --top-netlist $(TOP_DIR)/6_final.v --top-spef $(TOP_DIR)/6_final.spef \
	  --partition-netlist $(TABLE_DIR)/6_final.v --partition-spef $(TABLE_DIR)/6_final.spef \
	  --sdc $(TOP_SDC) --out build/flat_timing/final

# The check must pass the small case, and fail it with the partition's SPEF cut before its last net,
# with the top's SPEF naming a partition that is not there, with the top's SPEF missing, and with
# the output delays taken out of the SDC (an unconstrained endpoint).
flat-timing-selftest: $(KIT)/manifest.json
	rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	$(FLAT_TIMING) $(FLAT_CASE_INPUTS) --top-spef $(FLAT_CASE)/top.spef --partition-spef $(FLAT_CASE)/part.spef \
	  --out $(FLAT_SELFTEST)/good
	sed '/^\*D_NET n2 /,$$d' $(FLAT_CASE)/part.spef > $(FLAT_SELFTEST)/cut.spef
	! $(FLAT_TIMING) $(FLAT_CASE_INPUTS) --top-spef $(FLAT_CASE)/top.spef --partition-spef $(FLAT_SELFTEST)/cut.spef \
	  --out $(FLAT_SELFTEST)/cut > $(FLAT_SELFTEST)/cut.txt
	grep '^FAIL SS: partition parasitics incomplete: 2 drivers' $(FLAT_SELFTEST)/cut.txt
	grep '^FAIL FF: partition parasitics incomplete: 2 drivers' $(FLAT_SELFTEST)/cut.txt
	sed 's/u_part1:/u_part9:/' $(FLAT_CASE)/top.spef > $(FLAT_SELFTEST)/misnamed.spef
	! $(FLAT_TIMING) $(FLAT_CASE_INPUTS) --top-spef $(FLAT_SELFTEST)/misnamed.spef --partition-spef $(FLAT_CASE)/part.spef \
	  --out $(FLAT_SELFTEST)/misnamed > $(FLAT_SELFTEST)/misnamed.txt
	grep '^FAIL SS: .* SPEF names not in the netlist' $(FLAT_SELFTEST)/misnamed.txt
	grep '^FAIL SS: top or boundary parasitics incomplete' $(FLAT_SELFTEST)/misnamed.txt
	! $(FLAT_TIMING) $(FLAT_CASE_INPUTS) --top-spef $(FLAT_SELFTEST)/none.spef --partition-spef $(FLAT_CASE)/part.spef \
	  --out $(FLAT_SELFTEST)/none > $(FLAT_SELFTEST)/none.txt
	grep '^flat_timing: FAIL missing input' $(FLAT_SELFTEST)/none.txt
	grep -v set_output_delay $(FLAT_CASE)/top.sdc > $(FLAT_SELFTEST)/open.sdc
	! $(FLAT_TIMING) $(FLAT_CASE_INPUTS) --sdc $(FLAT_SELFTEST)/open.sdc --top-spef $(FLAT_CASE)/top.spef \
	  --partition-spef $(FLAT_CASE)/part.spef --out $(FLAT_SELFTEST)/open > $(FLAT_SELFTEST)/open.txt
	grep '^FAIL SS: .*unconstrained endpoints' $(FLAT_SELFTEST)/open.txt
	grep '^FAIL FF: .*unconstrained endpoints' $(FLAT_SELFTEST)/open.txt

# CLOCK ARRIVALS AT THE PORT REGISTERS
# The top's port registers against their clock's mean arrival at SS, TT and FF, and the clock pin
# slew at TT, one sta session a corner. The partition is timed from its timing views.
.PHONY: clock-arrivals clock-arrivals-selftest
CLOCK_ARRIVALS := $(PYTHON) scripts/clock_arrivals.py --kit $(KIT)
ARRIVAL_CASE := tests/cases/clock_arrivals
ARRIVAL_SELFTEST := build/clock_arrivals/selftest
ARRIVAL_CASE_INPUTS := --top arrival_top --clocks clk --top-netlist $(ARRIVAL_CASE)/top.v --sdc $(ARRIVAL_CASE)/top.sdc

clock-arrivals: $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TABLE_DIR)/6_final.v $(TABLE_DIR)/6_final.spef \
                $(KIT)/manifest.json
	$(CLOCK_ARRIVALS) --top-netlist $(TOP_DIR)/6_final.v --top-spef $(TOP_DIR)/6_final.spef \
	  --partition-lib '$(VIEWS_DIR)/mvp_table_{corner}.lib' --sdc $(TOP_SDC) --out build/clock_arrivals/final

# The check must pass the small case, and fail it with a long clock wire to the output register
# (2 kohm and 40 fF) and with the SPEF missing. The long wire puts the register about 46 ps from
# the mean, so with the core clock's 1,250 ps period it must still fail: the bound is 30 ps at any
# period.
clock-arrivals-selftest: $(KIT)/manifest.json
	rm -rf $(ARRIVAL_SELFTEST) && mkdir -p $(ARRIVAL_SELFTEST)
	$(CLOCK_ARRIVALS) $(ARRIVAL_CASE_INPUTS) --top-spef $(ARRIVAL_CASE)/top.spef --out $(ARRIVAL_SELFTEST)/good
	sed -e 's/^6 u_out:CLK 0.1$$/6 u_out:CLK 40/' -e 's/^5 clk_root:1 u_out:CLK 20$$/5 clk_root:1 u_out:CLK 2000/' \
	  $(ARRIVAL_CASE)/top.spef > $(ARRIVAL_SELFTEST)/long.spef
	! $(CLOCK_ARRIVALS) $(ARRIVAL_CASE_INPUTS) --top-spef $(ARRIVAL_SELFTEST)/long.spef \
	  --out $(ARRIVAL_SELFTEST)/long > $(ARRIVAL_SELFTEST)/long.txt
	grep '^FAIL SS clk: worst gap +[0-9.]* ps at u_out/CLK' $(ARRIVAL_SELFTEST)/long.txt
	grep '^FAIL TT clk: worst gap +[0-9.]* ps at u_out/CLK' $(ARRIVAL_SELFTEST)/long.txt
	grep '^FAIL FF clk: worst gap +[0-9.]* ps at u_out/CLK' $(ARRIVAL_SELFTEST)/long.txt
	grep '^FAIL TT clk clock pin slew: [0-9.]* ps at u_out/CLK' $(ARRIVAL_SELFTEST)/long.txt
	sed 's/-period 500 /-period 1250 /' $(ARRIVAL_CASE)/top.sdc > $(ARRIVAL_SELFTEST)/core_period.sdc
	! $(CLOCK_ARRIVALS) --top arrival_top --clocks clk --top-netlist $(ARRIVAL_CASE)/top.v \
	  --sdc $(ARRIVAL_SELFTEST)/core_period.sdc --top-spef $(ARRIVAL_SELFTEST)/long.spef \
	  --out $(ARRIVAL_SELFTEST)/core_period > $(ARRIVAL_SELFTEST)/core_period.txt
	for corner in SS TT FF; do \
	  grep "^FAIL $$corner clk: worst gap +[3-5][0-9].[0-9]* ps at u_out/CLK, bound 30.00 ps" \
	    $(ARRIVAL_SELFTEST)/core_period.txt || exit 1; done
	! $(CLOCK_ARRIVALS) $(ARRIVAL_CASE_INPUTS) --top-spef $(ARRIVAL_SELFTEST)/none.spef \
	  --out $(ARRIVAL_SELFTEST)/none > $(ARRIVAL_SELFTEST)/none.txt
	grep '^clock_arrivals: FAIL missing input' $(ARRIVAL_SELFTEST)/none.txt

# HAND-OFF VIEWS
# What the core's integration receives, taken from the final layout of both levels and never
# rebuilt here. The kit has one set of extraction rules, so one SPEF a level serves every corner.
.PHONY: handoff handoff-check handoff-check-selftest
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_DIR)/mvp_top.,gds v spef)
HANDOFF_TABLE_COPIES := $(addprefix $(HANDOFF_DIR)/mvp_table/mvp_table.,gds v spef)
HANDOFF_TABLE_VIEWS := $(addprefix $(HANDOFF_DIR)/mvp_table/,mvp_table.lef mvp_table_SS.lib mvp_table_TT.lib mvp_table_FF.lib)
HANDOFF_SDCS := $(patsubst constraints/%,$(HANDOFF_DIR)/sdc/%,$(wildcard constraints/*.sdc))
HANDOFF_FILES := $(HANDOFF_DIR)/mvp_top.lef $(foreach corner,SS TT FF,$(HANDOFF_DIR)/mvp_top_$(corner).lib) \
                 $(HANDOFF_TOP_COPIES) $(HANDOFF_TABLE_COPIES) $(HANDOFF_TABLE_VIEWS) $(HANDOFF_SDCS)

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > SHA256SUMS
	ls -l $(HANDOFF_FILES)

$(HANDOFF_TOP_COPIES): $(HANDOFF_DIR)/mvp_top.%: $(FINAL_TOP)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TABLE_COPIES): $(HANDOFF_DIR)/mvp_table/mvp_table.%: $(FINAL_TABLE)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TABLE_VIEWS): $(HANDOFF_DIR)/mvp_table/%: $(FINAL_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# CONSUMER CHECK OF THE VIEWS
# The model in a wrapper of its own, with the top's functional budgets and no driving cells, against
# flat timing of the same layout with the same constraints, port group by port group. The tolerance
# (ps at SS and FF) is derived in doc/plan.rst.
HANDOFF_TOLERANCE ?= 8 4
HANDOFF_CHECK_SDC := $(HANDOFF_CHECK)/sdc/mvp_top.func.sdc
HANDOFF_CHECKER = $(PYTHON) scripts/handoff_check.py --kit $(KIT) --lef $(HANDOFF_DIR)/mvp_top.lef \
  --netlist $(HANDOFF_DIR)/mvp_top.v --sdc $(HANDOFF_CHECK_SDC) --tolerance $(HANDOFF_TOLERANCE) \
  --flat $(HANDOFF_CHECK)/flat_SS.txt $(HANDOFF_CHECK)/flat_FF.txt
HANDOFF_CHECK_INPUTS := $(HANDOFF_DIR)/mvp_top.lef $(HANDOFF_DIR)/mvp_top.v $(HANDOFF_CHECK)/flat_SS.txt \
                        $(HANDOFF_CHECK)/flat_FF.txt scripts/handoff_check.py

$(HANDOFF_CHECK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Flat timing counts the budgets from the register that the views session took for each clock.
$(HANDOFF_CHECK)/flat_%.txt: scripts/port_slack.tcl $(HANDOFF_CHECK_SDC) $(HANDOFF_CHECK)/sdc/mvp_top.common.sdc \
    $(FINAL_TOP)/6_final.v $(FINAL_TOP)/6_final.spef $(FINAL_TABLE)/6_final.v $(FINAL_TABLE)/6_final.spef \
    $(HANDOFF_DIR)/mvp_top_%.lib
	CORNER=$* KIT_DIR=$(KIT) SDC=$(HANDOFF_CHECK_SDC) REPORT=$@ TOP_DESIGN=mvp_top \
	  REFERENCES=$(HANDOFF_DIR)/mvp_top_$*.arrivals \
	  TOP_NETLIST=$(FINAL_TOP)/6_final.v TOP_SPEF=$(FINAL_TOP)/6_final.spef \
	  PARTITION_NETLIST=$(FINAL_TABLE)/6_final.v PARTITION_SPEF=$(FINAL_TABLE)/6_final.spef \
	  sta -no_init -no_splash -threads 2 -exit scripts/port_slack.tcl > $(HANDOFF_CHECK)/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/flat_$*.log; exit 1; }

handoff-check: $(HANDOFF_CHECK_INPUTS) $(foreach corner,SS FF,$(HANDOFF_DIR)/mvp_top_$(corner).lib)
	$(HANDOFF_CHECKER) --model $(HANDOFF_DIR)/mvp_top_SS.lib $(HANDOFF_DIR)/mvp_top_FF.lib \
	  --arrivals $(HANDOFF_DIR)/mvp_top_SS.arrivals $(HANDOFF_DIR)/mvp_top_FF.arrivals --out $(HANDOFF_CHECK)

# The check must fail on models written with the ports' driving cells left in, and on a flat report
# that counts the core clock's budgets from another register than the views.
handoff-check-selftest: $(HANDOFF_CHECK_INPUTS) $(foreach corner,SS FF,$(HANDOFF_DIR)/selftest/mvp_top_$(corner).lib)
	! $(HANDOFF_CHECKER) --model $(HANDOFF_DIR)/selftest/mvp_top_SS.lib $(HANDOFF_DIR)/selftest/mvp_top_FF.lib \
	  --arrivals $(HANDOFF_DIR)/selftest/mvp_top_SS.arrivals $(HANDOFF_DIR)/selftest/mvp_top_FF.arrivals \
	  --out $(HANDOFF_DIR)/selftest/check > $(HANDOFF_DIR)/selftest/check.txt
	grep -E '^FAIL (SS|FF) [a-z_]+ (setup|hold): model' $(HANDOFF_DIR)/selftest/check.txt
	! grep -E '^FAIL (pins|(SS|FF): )' $(HANDOFF_DIR)/selftest/check.txt
	sed -E 's/^reference core_clk \{[^}]*\}/reference core_clk {u_elsewhere\/CLK}/' $(HANDOFF_CHECK)/flat_SS.txt \
	  > $(HANDOFF_DIR)/selftest/flat_SS_elsewhere.txt
	! $(HANDOFF_CHECKER) --model $(HANDOFF_DIR)/mvp_top_SS.lib $(HANDOFF_DIR)/mvp_top_FF.lib \
	  --arrivals $(HANDOFF_DIR)/mvp_top_SS.arrivals $(HANDOFF_DIR)/mvp_top_FF.arrivals \
	  --flat $(HANDOFF_DIR)/selftest/flat_SS_elsewhere.txt $(HANDOFF_CHECK)/flat_FF.txt \
	  --out $(HANDOFF_DIR)/selftest/elsewhere > $(HANDOFF_DIR)/selftest/elsewhere.txt
	grep -E "^FAIL SS: the sessions count core_clk's budgets from different registers" $(HANDOFF_DIR)/selftest/elsewhere.txt

# SIGN-OFF
SIGNOFF_THREADS ?= 8
SIGNOFF_TOP_THREADS ?= 4      # the top's whole run peaks near 40 GB at four

signoff-function:
	signoff run signoff/mvp_table.toml --only lock,design,bench,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function_table
	signoff run signoff/mvp_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function_top

signoff-early: $(TABLE_DIR)/3_place.def $(TOP_NETLIST)
	signoff run signoff/mvp_table.toml --early $(TABLE_DIR)/3_place.def -j $(SIGNOFF_THREADS) --out build/signoff/early_table
	signoff run signoff/mvp_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_THREADS) --out build/signoff/early_top

# The routed top's constraints audited by the early run, which groups bus bits, where the whole
# run's audit cannot finish (signoff/pending)
signoff-early-routed: $(TOP_DIR)/6_final.def
	signoff run signoff/mvp_top.toml --early $(TOP_DIR)/6_final.def -j $(SIGNOFF_THREADS) --out build/signoff/early_top_routed

# WHOLE SIGN-OFF, one level at a time, partition first
SIGNOFF_RECORD ?= --record

signoff: gds-table views-table check-ports check-ports-selftest scan-shift-table reset-4state check-placed check-macros
	signoff run signoff/mvp_table.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mvp_table
	$(MAKE) gds-top scan-shift-top check-slvt
	signoff run signoff/mvp_top.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mvp_top
	$(MAKE) -j 4 ir-budget flat-timing clock-arrivals signoff-early-routed check-placed-final

# The levels' static drops add, so each rail's two drops together must stay within the total.
ir-budget:
	$(PYTHON) scripts/ir_budget.py --top build/signoff/mvp_top/report.json --partition build/signoff/mvp_table/report.json

ir-budget-selftest:
	! $(PYTHON) scripts/ir_budget.py --top tests/cases/ir_budget/top.json --partition tests/cases/ir_budget/partition.json

# CONTINUOUS INTEGRATION
CI_STEPS := check-model check-cases check-macros-selftest check-placed-selftest reset-4state \
            reset-4state-selftest signoff-function pnr-table check-macros equiv-table signoff-early \
            check-placed check-slvt check-slvt-selftest scan-shift-table scan-shift-selftest ir-budget-selftest \
            flat-timing-selftest clock-arrivals-selftest

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)
