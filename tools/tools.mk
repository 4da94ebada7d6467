# SYNTHESIS (gatesyn)
GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SLVT_MAX_PCT ?= 25

# $(call synthesize,LEVEL,SDC,EXTRA WORDS,DESIGN FILE)
# The design file defaults to designs/LEVEL.json, and the results go to SYNTH_DIR/LEVEL.
define synthesize
	mkdir -p $(SYNTH_DIR)/$(1)
	$(PYTHON) scripts/design_files.py $(1) $(4) > $(SYNTH_DIR)/$(1)/files.f
	$(GATESYN) tools/synth.tcl top=$(1) out=$(SYNTH_DIR)/$(1) files=$(SYNTH_DIR)/$(1)/files.f \
	  sdc=$(2) kit=$(KIT) threads=$(SYNTH_THREADS) leak_price=$(SYNTH_LEAK_PRICE) \
	  slvt_max_pct=$(SYNTH_SLVT_MAX_PCT) $(3) 2>&1 | tee $(SYNTH_DIR)/$(1)/synth.log
	grep -h '\[FLOW-040\]' $(SYNTH_DIR)/$(1)/synth.log
	cat $(SYNTH_DIR)/$(1)/summary.txt
endef

# PARTITION VIEW FOR TOP SYNTHESIS (laypnr)
LAYPNR ?= laypnr

# $(call timing_view,LEVEL,SDC,LIBERTY)
define timing_view
	KIT=$(KIT) NETLIST=$(SYNTH_DIR)/$(1)/$(1).v TOP=$(1) SDC=$(2) VIEW=$(3) \
	  $(LAYPNR) -exit tools/timing_view.tcl > $(SYNTH_DIR)/$(1)/timing_view.log 2>&1
endef

# EQUIVALENCE (eqcheck, with a reference written by gatesyn ref)
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 3600

# $(call equivalence,LEVEL,CLOCKS,EXTRA OPTIONS)
define equivalence
	$(PYTHON) tools/eqcheck.py --top $(1) --netlist $(SYNTH_DIR)/$(1)/$(1).v \
	  --stages $(SYNTH_DIR)/$(1)/stages --files $(SYNTH_DIR)/$(1)/files.f \
	  --lib $(KIT)/lib/SS --lib $(KIT)/macros \
	  $(foreach clock,$(2),--clock $(clock)) --constant scan_en=0 --remove-port scan_out \
	  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) --work $(EQUIV_DIR)/$(1) $(3)
endef

# FOUR-STATE SIMULATION (Poppy)
POPPY ?= poppy
SIM_THREADS ?= 4

# $(call four_state,FILE LIST,TEST)
define four_state
	$(POPPY) sim -f $(1) --top mvp_tb --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
	  +test=$(2) +period_ns=1.25
endef

# $(call reset_four_state,FILE LIST)
define reset_four_state
	$(POPPY) sim -f $(1) --top mvp_reset_tb --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS)
endef

# TOOLS THE PROJECT NEEDS
TOOLS_NEEDED := signoff verilator openroad sta yosys gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@missing=0; for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; done; exit $$missing
