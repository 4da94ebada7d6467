SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
KIT := build/kit
SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv

include tools/tools.mk

.PHONY: kit synth-table synth-top check-macros check-macros-selftest equiv-table

# KIT
# The script copies only the views whose content changed, and rewrites the manifest only then.
kit:
	$(PYTHON) scripts/kit_setup.py --out $(KIT)

$(KIT)/manifest.json: scripts/kit_setup.py
	$(PYTHON) scripts/kit_setup.py --out $(KIT)

# SYNTHESIS
TABLE_NETLIST := $(SYNTH_DIR)/mvp_table/mvp_table.v
TOP_NETLIST := $(SYNTH_DIR)/mvp_top/mvp_top.v
SYNTH_INPUTS := $(KIT)/manifest.json tools/synth.tcl scripts/design_files.py

synth-table: $(TABLE_NETLIST)
synth-top: $(TOP_NETLIST)

$(TABLE_NETLIST): $(SYNTH_INPUTS) $(wildcard designs/mvp_table.json) $(shell $(PYTHON) scripts/design_files.py mvp_table) \
                  constraints/mvp_table.func.sdc constraints/mvp_table.common.sdc
	$(call synthesize,mvp_table,constraints/mvp_table.func.sdc)

# The top sees each partition through a slow-corner view of the synthesized partition, unless a
# layout view is named.
TABLE_VIEW ?= $(SYNTH_DIR)/mvp_table/mvp_table_synth.lib

$(SYNTH_DIR)/mvp_table/mvp_table_synth.lib: $(TABLE_NETLIST) tools/timing_view.tcl
	$(call timing_view,mvp_table,constraints/mvp_table.func.sdc,$@)

$(TOP_NETLIST): $(SYNTH_INPUTS) $(wildcard designs/mvp_top.json) $(shell $(PYTHON) scripts/design_files.py mvp_top) \
                constraints/mvp_top.func.sdc constraints/mvp_top.common.sdc $(TABLE_VIEW)
	$(call synthesize,mvp_top,constraints/mvp_top.func.sdc,blackbox=mvp_table view=$(TABLE_VIEW))

# MACRO CHECK
MACRO_CHECK := $(PYTHON) scripts/check_macros.py --cells $(KIT)/lib/SS

check-macros: $(TABLE_NETLIST) $(TOP_NETLIST)
	$(MACRO_CHECK) --top mvp_table --count fakeram7_256x32=2 --count fakeram_256x64=6 \
	  --allow fakeram7_256x32 --allow fakeram_256x64 $(TABLE_NETLIST)
	$(MACRO_CHECK) --top mvp_top --count fakeram_256x64=8 --count fakeregfile_64x64=4 --count mvp_table=4 \
	  --allow fakeram_256x64 --allow fakeregfile_64x64 --allow mvp_table $(TOP_NETLIST)

# The check must refuse the withdrawn macro in this netlist.
check-macros-selftest: $(KIT)/manifest.json
	! $(MACRO_CHECK) tests/cases/withdrawn_macro.v

# EQUIVALENCE
equiv-table: $(TABLE_NETLIST)
	$(call equivalence,mvp_table,core_clk)

