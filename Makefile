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
BASE_DIR := $(CURDIR)/build/base
BASE_SYNTH_DIR := $(BASE_DIR)/synth
BASE_NETLIST := $(BASE_SYNTH_DIR)/saft.v
SYNTH_SDC := constraints/flow.sdc
SRAM_LIB := $(SYNTH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CHECK_DIR := $(CURDIR)/build/flow/checks
EQUIV_DIR := $(CURDIR)/build/equiv
SIGNOFF_DIR := $(CURDIR)/build/signoff

include tools/tools.mk

# The layout stages define PLACED_DEF and PLACED_NETLIST, the results of global placement,
# and the rule that writes both, and ROUTED_DEF, ROUTED_NETLIST and ROUTED_GDS past it.
# These are the layout of version 1.1. The patch stages define the same results of
# version 1.2 as ECO_PLACED_DEF, ECO_PLACED_NETLIST, ECO_DEF, ECO_NETLIST and ECO_GDS,
# which every check below reads, but the floorplan check.
-include flow/flow.mk
-include flow/eco.mk
include tools/layout.mk
include tools/route_checks.mk

# Content stamps
# A stamp lists the sums of STAMP_FILES and is written again only when they change, so
# that its targets are rebuilt by content and not by date. Paths are listed from the
# checkout, so that another checkout of the same files rebuilds nothing.
update_stamp = mkdir -p $(@D); \
    { sha256sum $(STAMP_FILES) | sed 's| $(CURDIR)/| |'; echo "$(STAMP_NOTE)"; } > $@.new; \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: layout-defined
layout-defined:
	@test -n "$(PLACED_DEF)" || { echo "flow/flow.mk defines no PLACED_DEF"; exit 1; }

.PHONY: help
help:
	@echo "targets: synth place equiv early check-floorplan xcheck scan-shift rules-placed select-check bench ci route gds views signoff"

# SRAM view
# Remove the 0.04 ns slew limit on the address and mask pins, which no cell meets and
# which stops timing repair at the slow corner. The SDC holds those pins to its own limit.
$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@echo "sram: $$(grep -c 'max_transition *: *0\.04' $<) pin limits removed"

# Version 1.1 sources
# The layout is that of version 1.1, which version 1.2 changes in metal alone. Its RTL
# is rtl/ with eco/rtl-1.2.patch taken back, so that every stage up to the routed
# database of version 1.1 repeats exactly while rtl/ holds version 1.2. An edit of
# rtl/ outside the patch would pass into that copy unseen, so the copy must match
# eco/rtl-1.1.sha256, the sums of the RTL files of commit 09e995e (sha256sum).
RTL_PATCH := eco/rtl-1.2.patch
BASE_RTL_SUMS := eco/rtl-1.1.sha256
BASE_RTL_FILES := $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(RTL_FILES))

$(BASE_DIR)/rtl.sha256: STAMP_FILES = $(RTL_FILES) $(RTL_PATCH) $(BASE_RTL_SUMS)
$(BASE_DIR)/rtl.sha256: $(RTL_FILES) $(RTL_PATCH) $(BASE_RTL_SUMS) FORCE
	@$(update_stamp)

$(BASE_RTL_FILES) &: $(BASE_DIR)/rtl.sha256
	rm -rf $(BASE_DIR)/rtl
	cp -r rtl $(BASE_DIR)/rtl
	patch -R -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BASE_DIR) < $(RTL_PATCH)
	cd $(BASE_DIR) && sha256sum --check --strict --quiet $(CURDIR)/$(BASE_RTL_SUMS) \
	    || { echo "base: the rebuilt RTL is not that of version 1.1"; exit 1; }
	test $$(ls $(BASE_DIR)/rtl | wc -l) -eq $$(wc -l < $(BASE_RTL_SUMS)) \
	    || { echo "base: rtl/ holds files that version 1.1 did not have"; exit 1; }
	@echo "base: version 1.1 RTL in $(BASE_DIR)/rtl"

# Synthesis
# The netlist of rtl/ is the one that equivalence and sign-off compare with. The netlist
# of version 1.1 is the one that the layout starts from.
SYNTHESIS_INPUTS = $(RTL_FILES) $(SDC_FILES) $(SRAM_LIB) tools/synth.tcl tools/tools.mk
BASE_SYNTHESIS_INPUTS = $(BASE_RTL_FILES) $(SDC_FILES) $(SRAM_LIB) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: STAMP_FILES = $(SYNTHESIS_INPUTS)
$(SYNTH_DIR)/inputs.sha256: STAMP_NOTE = $(SYNTHESIS_VERSION)
$(SYNTH_DIR)/inputs.sha256: $(SYNTHESIS_INPUTS) FORCE
	@$(update_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files under $(SYNTH_SDC)"
	@rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call synthesis_summary,$(SYNTH_DIR))

$(BASE_SYNTH_DIR)/inputs.sha256: STAMP_FILES = $(BASE_SYNTHESIS_INPUTS)
$(BASE_SYNTH_DIR)/inputs.sha256: STAMP_NOTE = $(SYNTHESIS_VERSION)
$(BASE_SYNTH_DIR)/inputs.sha256: $(BASE_SYNTHESIS_INPUTS) FORCE
	@$(update_stamp)

$(BASE_NETLIST): $(BASE_SYNTH_DIR)/inputs.sha256
	@echo "synth: version 1.1 under $(SYNTH_SDC)"
	@rm -rf $(BASE_SYNTH_DIR)/stages
	$(call synthesize,$(BASE_SYNTH_DIR),$(BASE_RTL_FILES)) > $(BASE_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(BASE_SYNTH_DIR)/synth.log; exit 1; }
	@$(call synthesis_summary,$(BASE_SYNTH_DIR))

.PHONY: synth
synth: $(SYNTH_NETLIST) $(BASE_NETLIST)

# Placement
# Check the placed layout under every mode's SDC. Each run fails on an illegal or
# overlapping macro, a supply pin or net that the grid does not reach, an unconstrained
# endpoint, an unclocked register or an SDC name that matches nothing.
PLACE_MODES := flow func bist shift

PLACE_CHECK_INPUTS = $(ECO_PLACED_DEF) $(SDC_FILES) $(SRAM_LIB) tools/place_checks.tcl tools/tools.mk

$(CHECK_DIR)/inputs.sha256: STAMP_FILES = $(PLACE_CHECK_INPUTS)
$(CHECK_DIR)/inputs.sha256: STAMP_NOTE = $(LAYOUT_VERSION)
$(CHECK_DIR)/inputs.sha256: $(PLACE_CHECK_INPUTS) FORCE | layout-defined
	@$(update_stamp)

$(CHECK_DIR)/pass: $(CHECK_DIR)/inputs.sha256
	@rm -f $@
	@for mode in $(PLACE_MODES); do \
	    echo "place: checking $(ECO_PLACED_DEF) under constraints/$$mode.sdc"; \
	    $(call check_placement,$(ECO_PLACED_DEF),constraints/$$mode.sdc,$(CHECK_DIR)/$$mode.json) \
	        > $(CHECK_DIR)/$$mode.log 2>&1 || { grep -v '^read \|INFO ODB' $(CHECK_DIR)/$$mode.log | tail -20; exit 1; }; \
	done
	@touch $@

.PHONY: place
place: $(PLACED_DEF) $(ECO_PLACED_DEF) $(CHECK_DIR)/pass
	@echo "place: $(PLACED_DEF)"
	@echo "place: $(ECO_PLACED_DEF)"

# Equivalence
# Prove the patched placed netlist, or the synthesized one where no layout stages are defined.
EQUIV_NETLIST = $(or $(ECO_PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_INPUTS = $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SRAM_LIB) \
    $(EQUIVALENCE_FILES) tools/tools.mk scripts/equiv_netlist.py

$(EQUIV_DIR)/inputs.sha256: STAMP_FILES = $(EQUIV_INPUTS)
$(EQUIV_DIR)/inputs.sha256: STAMP_NOTE = $(EQUIVALENCE_VERSION)
$(EQUIV_DIR)/inputs.sha256: $(ECO_PLACED_DEF) $(SYNTH_NETLIST) $(SRAM_LIB) FORCE
	@$(update_stamp)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	$(EQUIVALENCE)
	@touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

# Sign-off
SIGNOFF_FILES = $(shell find signoff -type f 2>/dev/null)
EARLY_INPUTS = $(ECO_PLACED_DEF) $(SDC_FILES) $(SIGNOFF_FILES)

$(SIGNOFF_DIR)/early.sha256: STAMP_FILES = $(EARLY_INPUTS)
$(SIGNOFF_DIR)/early.sha256: $(EARLY_INPUTS) FORCE | layout-defined
	@$(update_stamp)

$(SIGNOFF_DIR)/early.pass: $(SIGNOFF_DIR)/early.sha256
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(ECO_PLACED_DEF) --out $(SIGNOFF_DIR)/early
	@touch $@

.PHONY: early
early: $(SIGNOFF_DIR)/early.pass

BENCH_INPUTS = $(RTL_FILES) $(SIGNOFF_FILES) $(shell find tb model tests -type f -not -path '*/__pycache__/*' 2>/dev/null)

$(SIGNOFF_DIR)/bench.sha256: STAMP_FILES = $(BENCH_INPUTS)
$(SIGNOFF_DIR)/bench.sha256: $(BENCH_INPUTS) FORCE
	@$(update_stamp)

$(SIGNOFF_DIR)/bench.pass: $(SIGNOFF_DIR)/bench.sha256
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_DIR)/bench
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
xcheck: $(ECO_PLACED_NETLIST) | layout-defined
	$(PYTHON) scripts/xcheck.py --selftest --build $(CHECKS_DIR)/xcheck_rtl
	$(PYTHON) scripts/xcheck.py --selftest --netlist $(ECO_PLACED_NETLIST) --build $(CHECKS_DIR)/xcheck_placed

# Select switch check on the RTL and on the placed netlist, each with its planted
# cases. Both runs go ahead, and the target fails at the end if either failed.
.PHONY: select-check
select-check: $(ECO_PLACED_NETLIST) | layout-defined
	@failed=""; \
	$(PYTHON) scripts/select_check.py --self-test --build $(CHECKS_DIR)/select_rtl || failed="$$failed rtl"; \
	$(PYTHON) scripts/select_check.py --self-test --netlist $(ECO_PLACED_NETLIST) --build $(CHECKS_DIR)/select_placed \
	    || failed="$$failed placed"; \
	if [ -n "$$failed" ]; then echo "select-check: failed:$$failed"; exit 1; fi

.PHONY: scan-shift
scan-shift: $(ECO_PLACED_NETLIST) | layout-defined
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_PLACED_NETLIST) --report $(ECO_CHAIN_REPORT) \
	    --build $(CHECKS_DIR)/scan_shift

.PHONY: rules-placed
rules-placed: $(ECO_PLACED_DEF) | layout-defined
	$(PYTHON) scripts/check_rules.py --def $(ECO_PLACED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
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
	$(MAKE) select-check

# Routing
# Check the routed layout at the slow corner under every sign-off mode. Each run fails
# on an illegal placement, a broken grid, an open or a router violation, an antenna,
# an unclocked register, an untimed end other than the inputs that drive nothing, or
# a missed slack or limit.
ROUTE_MODES := func bist shift
ROUTE_CHECK_DIR := $(CURDIR)/build/flow/route_checks
ECO_SPEF = $(ECO_FINAL_DIR)/saft_slow.spef
ROUTE_CHECK_INPUTS = $(ECO_DEF) $(ECO_SPEF) $(SDC_FILES) $(SRAM_LIB) tools/route_checks.mk tools/route_checks.tcl tools/tools.mk

.PHONY: route-defined
route-defined:
	@test -n "$(ECO_DEF)" || { echo "flow/eco.mk defines no ECO_DEF"; exit 1; }

$(ROUTE_CHECK_DIR)/inputs.sha256: STAMP_FILES = $(ROUTE_CHECK_INPUTS)
$(ROUTE_CHECK_DIR)/inputs.sha256: STAMP_NOTE = $(LAYOUT_VERSION)
$(ROUTE_CHECK_DIR)/inputs.sha256: $(ROUTE_CHECK_INPUTS) FORCE | route-defined
	@$(update_stamp)

$(ROUTE_CHECK_DIR)/pass: $(ROUTE_CHECK_DIR)/inputs.sha256
	@rm -f $@
	@for mode in $(ROUTE_MODES); do \
	    echo "route: checking $(ECO_DEF) under constraints/$$mode.sdc"; \
	    $(call check_route,$(ECO_DEF),$(ECO_SPEF),constraints/$$mode.sdc,$(ROUTE_CHECK_DIR)/$$mode.json) \
	        > $(ROUTE_CHECK_DIR)/$$mode.log 2>&1 || { grep -v '^read \|INFO ODB' $(ROUTE_CHECK_DIR)/$$mode.log | tail -20; exit 1; }; \
	    grep -h "^worst slack\|^tns" $(ROUTE_CHECK_DIR)/$$mode.log; \
	done
	@touch $@

.PHONY: route
route: $(ECO_DEF) $(ROUTE_CHECK_DIR)/pass
	@cat $(ECO_BUILD)/reports/final_*_*.rpt | grep "^mode" | sed 's/^/route: /'
	@echo "route: $(ECO_DEF)"

.PHONY: gds
gds: $(ECO_GDS)
	@echo "gds: $(ECO_GDS)"

# Hand-off views
# One session for each corner writes its timing view, from the functional SDC with its
# drivers left out. The SDC of each mode is the one that the routed timing read, with
# the port budgets against this tree's registers. The typical corner is extracted here
# from the routed database, since sign-off times only the slow and fast ones.
# The SRAM kit has a typical Liberty view only, which every corner reads, so the macro
# arcs of the slow and fast views, and the figures of every path through a macro, are
# estimates.
# The abstract covers the block and leaves open only the access to the signal pins and
# the reserved met4 tracks. Its access check runs with its self-test, and the views
# fail where either fails.
# The rule report of the routed layout is handed off as it stands, because sign-off
# fails on its breaches. The views fail where the report is not written, a rule is
# left unjudged, the abstract breaks a rule or a view is missing.
VIEWS_DIR := $(CURDIR)/build/views
VIEW_CORNERS := slow fast typical
VIEW_FILES = saft.gds saft.def saft.v saft.lef saft_pins.txt rules.rpt \
    $(foreach corner,$(VIEW_CORNERS),saft_$(corner).spef saft_$(corner).lib) \
    $(foreach mode,$(FINAL_MODES),saft_$(mode).sdc)
export TYPICAL_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export TYPICAL_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(FLOW_BUILD)/macro/$(SRAM_NAME)_TT_1p8V_25C.lib
# Keep it out of the results folder, whose LEF files the GDS merge reads
ANTENNA_LEF = $(ECO_BUILD)/abstract/saft_router.lef
VIEWS_ABSTRACT_LOG = $(ECO_BUILD)/logs/7_1_abstract_cover.log
VIEWS_ACCESS_LOG = $(ECO_BUILD)/logs/7_1_abstract_check.log
VIEWS_RULES_LOG = $(ECO_BUILD)/logs/7_4_rules.log
KIT_TRACKS = $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
HANDOFF_INPUTS = $(ECO_GDS) $(ECO_DEF) $(ECO_NETLIST) $(SDC_FILES) $(TYPICAL_RCX_RULES) $(TYPICAL_LIB_FILES) \
    $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/abstract_cover.py $(FLOW_SCRIPTS)/extract.tcl \
    $(FLOW_SCRIPTS)/timing_view.tcl $(KIT_TRACKS) scripts/check_rules.py scripts/check_abstract.py \
    scripts/layout_reader.py

$(VIEWS_DIR)/inputs.sha256: STAMP_FILES = $(HANDOFF_INPUTS)
$(VIEWS_DIR)/inputs.sha256: STAMP_NOTE = $(LAYOUT_VERSION)
$(VIEWS_DIR)/inputs.sha256: $(HANDOFF_INPUTS) FORCE | route-defined
	@$(update_stamp)

$(VIEWS_DIR)/pass: $(VIEWS_DIR)/inputs.sha256
	@rm -f $@ $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS_DIR) $(dir $(ANTENNA_LEF))
	cp $(ECO_GDS) $(ECO_DEF) $(ECO_NETLIST) $(VIEWS_DIR)/
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=7_1_pin_order \
	    PIN_FILE=$(VIEWS_DIR)/saft_pins.txt ANTENNA_LEF=$(ANTENNA_LEF) run
	@echo "views: writing the abstract $(VIEWS_DIR)/saft.lef"
	@$(PYTHON) $(FLOW_SCRIPTS)/abstract_cover.py --def $(ECO_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --antenna $(ANTENNA_LEF) --abstract $(VIEWS_DIR)/saft.lef > $(VIEWS_ABSTRACT_LOG) 2>&1 || { tail -20 $(VIEWS_ABSTRACT_LOG); exit 1; }
	@grep "^abstract_cover: \(cover\|wrote\)" $(VIEWS_ABSTRACT_LOG) | sed 's/^abstract_cover: /views: /'
	@echo "views: checking the access to $(VIEWS_DIR)/saft.lef"
	@$(PYTHON) scripts/check_abstract.py --def $(ECO_DEF) $(addprefix --lef ,$(FLOW_LEFS)) --tracks $(KIT_TRACKS) \
	    --abstract $(VIEWS_DIR)/saft.lef --self-test > $(VIEWS_ACCESS_LOG) 2>&1 \
	    || { grep "^check_abstract: .*FAIL" $(VIEWS_ACCESS_LOG) | head -20; tail -3 $(VIEWS_ACCESS_LOG); exit 1; }
	@grep "^check_abstract: \(PASS\|self-test PASS\)" $(VIEWS_ACCESS_LOG) | sed 's/^check_abstract: /views: /'
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=7_2_extract_typical CORNER=typical \
	    SPEF_FILE=$(VIEWS_DIR)/saft_typical.spef run
	cp $(ECO_FINAL_DIR)/saft_slow.spef $(ECO_FINAL_DIR)/saft_fast.spef $(VIEWS_DIR)/
	@for corner in $(VIEW_CORNERS); do \
	    $(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/timing_view.tcl RUN_LOG_NAME_STEM=7_3_timing_view_$$corner \
	        CORNER=$$corner MODE_SDC=$(CURDIR)/constraints/func.sdc SPEF_FILE=$(VIEWS_DIR)/saft_$$corner.spef \
	        LIBERTY_FILE=$(VIEWS_DIR)/saft_$$corner.lib run || exit 1; \
	done
	@for mode in $(FINAL_MODES); do cp $(ECO_BUILD)/reports/final_$${mode}_slow.sdc $(VIEWS_DIR)/saft_$$mode.sdc; done
	@echo "views: checking the rules on $(ECO_DEF) and $(VIEWS_DIR)/saft.lef"
	@$(PYTHON) scripts/check_rules.py --def $(ECO_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --abstract $(VIEWS_DIR)/saft.lef --report $(VIEWS_DIR)/rules.rpt > $(VIEWS_RULES_LOG) 2>&1 \
	    || echo "views: the rule check found breaches or failed, see $(VIEWS_RULES_LOG)"
	@grep "^check_rules: \(PASS\|FAIL\|SKIP\) " $(VIEWS_RULES_LOG) | sed 's/^check_rules: /views: /'
	@grep -q "^check_rules: report in" $(VIEWS_RULES_LOG) || { tail -20 $(VIEWS_RULES_LOG); exit 1; }
	@! grep -q "^check_rules: FAIL .*not judged\|^check_rules: FAIL abstract" $(VIEWS_RULES_LOG)
	@missing=""; for file in $(VIEW_FILES); do test -s $(VIEWS_DIR)/$$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing$$missing"; exit 1; fi
	@touch $@

.PHONY: views
views: $(VIEWS_DIR)/pass
	@ls $(VIEWS_DIR) | grep -v 'pass\|inputs' | sed 's/^/views: /'

# Sign-off
# Build every stage to the GDS, the version 1.1 layout and its patch included, run the
# whole sign-off and then the project's own checks on the patched layout and its
# netlist. The patched paths' slack and the spare flop's clock are read from the
# sign-off's own timing. Every check runs, and the target fails
# at the end if any of them failed. SIGNOFF_FLAGS passes options to the sign-off
# command, such as --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS_DIR := $(SIGNOFF_DIR)/checks

.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(ECO_GDS) $(ECO_DEF)
	@mkdir -p $(SIGNOFF_CHECKS_DIR)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/saft || failed="$$failed signoff"; \
	$(PYTHON) scripts/check_rules.py --def $(ECO_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --report $(SIGNOFF_CHECKS_DIR)/rules.rpt || failed="$$failed check_rules"; \
	$(PYTHON) scripts/eco_paths.py --timing $(SIGNOFF_DIR)/saft/timing --report $(SIGNOFF_CHECKS_DIR)/eco_paths.rpt \
	    || failed="$$failed eco_paths"; \
	CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(ECO_FINAL_DIR)/saft_slow.spef CLOCK_REPORT=$(SIGNOFF_CHECKS_DIR)/clock.rpt \
	    openroad -threads 4 -exit scripts/clock_report.tcl || failed="$$failed clock_report"; \
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_NETLIST) --report $(ECO_BUILD)/reports/scan_chains.rpt \
	    --build $(SIGNOFF_CHECKS_DIR)/scan_shift \
	    || failed="$$failed scan_shift"; \
	$(PYTHON) scripts/xcheck.py --selftest --netlist $(ECO_NETLIST) --build $(SIGNOFF_CHECKS_DIR)/xcheck \
	    || failed="$$failed xcheck"; \
	$(PYTHON) scripts/select_check.py --self-test --netlist $(ECO_NETLIST) --build $(SIGNOFF_CHECKS_DIR)/select_check \
	    || failed="$$failed select_check"; \
	SELECT_DEF=$(ECO_DEF) SELECT_SPEF_SLOW=$(ECO_FINAL_DIR)/saft_slow.spef SELECT_SPEF_FAST=$(ECO_FINAL_DIR)/saft_fast.spef \
	    SELECT_SRAM_LEF=$(FLOW_SRAM_LEF) SELECT_SRAM_LIB=$(SRAM_LIB) SELECT_REPORT_DIR=$(SIGNOFF_CHECKS_DIR)/select_paths \
	    openroad -threads 4 -exit scripts/select_paths.tcl || failed="$$failed select_paths"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"
