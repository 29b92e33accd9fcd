# Linville-SAFT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Inputs
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG := signoff/saft.toml
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Outputs
# Give build paths in full, because the layout stages name the netlist that way.
SYNTH_DIR := $(CURDIR)/build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/saft.v
SYNTH_SDC := constraints/flow.sdc
SRAM_LIB := $(SYNTH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CHECK_DIR := $(CURDIR)/build/flow/checks
EQUIV_DIR := $(CURDIR)/build/equiv
SIGNOFF_DIR := $(CURDIR)/build/signoff

include tools/tools.mk

# The layout stages define PLACED_DEF and PLACED_NETLIST, the results of global placement,
# and the rule that writes both.
-include flow/flow.mk

# Content stamps
# A stamp lists the sums of STAMP_FILES and is written again only when they change, so
# that its targets are rebuilt by content and not by date.
update_stamp = mkdir -p $(@D); \
    { sha256sum $(STAMP_FILES); echo "$(STAMP_NOTE)"; } > $@.new; \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: layout-defined
layout-defined:
	@test -n "$(PLACED_DEF)" || { echo "flow/flow.mk defines no PLACED_DEF"; exit 1; }

.PHONY: help
help:
	@echo "targets: synth place equiv early check-floorplan xcheck scan-shift rules-placed bench ci"

# SRAM view
# Remove the 0.04 ns slew limit on the address and mask pins, which no cell meets and
# which stops timing repair at the slow corner. The SDC holds those pins to its own limit.
$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@echo "sram: $$(grep -c 'max_transition *: *0\.04' $<) pin limits removed"

# Synthesis
SYNTHESIS_INPUTS = $(RTL_FILES) $(SDC_FILES) $(SRAM_LIB) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: STAMP_FILES = $(SYNTHESIS_INPUTS)
$(SYNTH_DIR)/inputs.sha256: STAMP_NOTE = $(SYNTHESIS_VERSION)
$(SYNTH_DIR)/inputs.sha256: $(SYNTHESIS_INPUTS) FORCE
	@$(update_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files under $(SYNTH_SDC)"
	@rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Placement
# Check the placed layout under every mode's SDC. Each run fails on an illegal or
# overlapping macro, a supply pin or net that the grid does not reach, an unconstrained
# endpoint, an unclocked register or an SDC name that matches nothing.
PLACE_MODES := flow func bist shift

PLACE_CHECK_INPUTS = $(PLACED_DEF) $(SDC_FILES) $(SRAM_LIB) tools/place_checks.tcl tools/tools.mk

$(CHECK_DIR)/inputs.sha256: STAMP_FILES = $(PLACE_CHECK_INPUTS)
$(CHECK_DIR)/inputs.sha256: STAMP_NOTE = $(LAYOUT_VERSION)
$(CHECK_DIR)/inputs.sha256: $(PLACE_CHECK_INPUTS) FORCE | layout-defined
	@$(update_stamp)

$(CHECK_DIR)/pass: $(CHECK_DIR)/inputs.sha256
	@rm -f $@
	@for mode in $(PLACE_MODES); do \
	    echo "place: checking $(PLACED_DEF) under constraints/$$mode.sdc"; \
	    $(call check_placement,$(PLACED_DEF),constraints/$$mode.sdc,$(CHECK_DIR)/$$mode.json) \
	        > $(CHECK_DIR)/$$mode.log 2>&1 || { grep -v '^read \|INFO ODB' $(CHECK_DIR)/$$mode.log | tail -20; exit 1; }; \
	done
	@touch $@

.PHONY: place
place: $(PLACED_DEF) $(CHECK_DIR)/pass
	@echo "place: $(PLACED_DEF)"

# Equivalence
# Prove the placed netlist, or the synthesized one where no layout stages are defined.
EQUIV_NETLIST = $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_INPUTS = $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SRAM_LIB) \
    $(EQUIVALENCE_FILES) tools/tools.mk scripts/equiv_netlist.py

$(EQUIV_DIR)/inputs.sha256: STAMP_FILES = $(EQUIV_INPUTS)
$(EQUIV_DIR)/inputs.sha256: STAMP_NOTE = $(EQUIVALENCE_VERSION)
$(EQUIV_DIR)/inputs.sha256: $(or $(PLACED_DEF),$(SYNTH_NETLIST)) $(SRAM_LIB) FORCE
	@$(update_stamp)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	$(EQUIVALENCE)
	@touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

# Sign-off
SIGNOFF_FILES = $(shell find signoff -type f 2>/dev/null)
EARLY_INPUTS = $(PLACED_DEF) $(SDC_FILES) $(SIGNOFF_FILES)

$(SIGNOFF_DIR)/early.sha256: STAMP_FILES = $(EARLY_INPUTS)
$(SIGNOFF_DIR)/early.sha256: $(EARLY_INPUTS) FORCE | layout-defined
	@$(update_stamp)

$(SIGNOFF_DIR)/early.pass: $(SIGNOFF_DIR)/early.sha256
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early
	@touch $@

.PHONY: early
early: $(SIGNOFF_DIR)/early.pass

BENCH_INPUTS = $(RTL_FILES) $(SIGNOFF_FILES) $(shell find tb model tests -type f -not -path '*/__pycache__/*' 2>/dev/null)

$(SIGNOFF_DIR)/bench.sha256: STAMP_FILES = $(BENCH_INPUTS)
$(SIGNOFF_DIR)/bench.sha256: $(BENCH_INPUTS) FORCE
	@$(update_stamp)

$(SIGNOFF_DIR)/bench.pass: $(SIGNOFF_DIR)/bench.sha256
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench
	@touch $@

.PHONY: bench
bench: $(SIGNOFF_DIR)/bench.pass

# Floorplan check
.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF) | layout-defined
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS)

# Project checks
# Four-state reset check on the RTL and on the placed netlist, scan shift through
# every chain of the placed netlist, and the manufacturability rules that a placed
# layout can show.
CHECKS_DIR := $(CURDIR)/build/checks

.PHONY: xcheck
xcheck: $(PLACED_NETLIST) | layout-defined
	$(PYTHON) scripts/xcheck.py --selftest --build $(CHECKS_DIR)/xcheck_rtl
	$(PYTHON) scripts/xcheck.py --selftest --netlist $(PLACED_NETLIST) --build $(CHECKS_DIR)/xcheck_placed

.PHONY: scan-shift
scan-shift: $(PLACED_NETLIST) | layout-defined
	$(PYTHON) scripts/scan_shift.py --netlist $(PLACED_NETLIST) --build $(CHECKS_DIR)/scan_shift

.PHONY: rules-placed
rules-placed: $(PLACED_DEF) | layout-defined
	$(PYTHON) scripts/check_rules.py --def $(PLACED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --placed --report $(CHECKS_DIR)/rules_placed.rpt

# Continuous integration
.PHONY: ci
ci:
	$(MAKE) bench
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) xcheck
	$(MAKE) scan-shift
	$(MAKE) rules-placed
