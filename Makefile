# Linville-SAFT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Speed grades
# The core period of the speed grade reaches the SDC through SAFT_CORE_PERIOD_NS.
# Synthesis and the layout run at the 100 MHz grade, and the checks and views below
# also run at the 80 MHz grade's period.
export SAFT_CORE_PERIOD_NS ?= 10.0
SLOW_GRADE_PERIOD := 12.5
GRADE_PERIODS := $(SAFT_CORE_PERIOD_NS) $(SLOW_GRADE_PERIOD)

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
# and the rule that writes both, and ROUTED_DEF, ROUTED_NETLIST and ROUTED_GDS past it.
-include flow/flow.mk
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
	@echo "targets: synth place equiv early check-floorplan xcheck crossing-check scan-shift rules-placed select-check gate-check power-estimate power-breakdown mutant-proof fold bench ci route gds views signoff ir-estimate ir-requirements"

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
$(SYNTH_DIR)/inputs.sha256: STAMP_NOTE = $(SYNTHESIS_VERSION) $(SAFT_CORE_PERIOD_NS)
$(SYNTH_DIR)/inputs.sha256: $(SYNTHESIS_INPUTS) FORCE
	@$(update_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files under $(SYNTH_SDC) at $(SAFT_CORE_PERIOD_NS) ns"
	@rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call synthesis_summary,$(SYNTH_DIR))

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
place: $(PLACED_DEF) $(PLACED_DEF) $(CHECK_DIR)/pass
	@echo "place: $(PLACED_DEF)"
	@echo "place: $(PLACED_DEF)"

# Equivalence
# Prove the patched placed netlist, or the synthesized one where no layout stages are defined.
EQUIV_NETLIST = $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_RTL_FILES = $(RTL_FILES)
EQUIV_INPUTS = $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SRAM_LIB) \
    $(EQUIVALENCE_FILES) tools/tools.mk scripts/equiv_netlist.py

$(EQUIV_DIR)/inputs.sha256: STAMP_FILES = $(EQUIV_INPUTS)
$(EQUIV_DIR)/inputs.sha256: STAMP_NOTE = $(EQUIVALENCE_VERSION)
$(EQUIV_DIR)/inputs.sha256: $(PLACED_DEF) $(SYNTH_NETLIST) $(SRAM_LIB) FORCE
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
xcheck: $(PLACED_NETLIST) | layout-defined
	$(PYTHON) scripts/xcheck.py --selftest $(addprefix --period-ns ,$(GRADE_PERIODS)) --build $(CHECKS_DIR)/xcheck_rtl
	$(PYTHON) scripts/xcheck.py --selftest $(addprefix --period-ns ,$(GRADE_PERIODS)) --netlist $(PLACED_NETLIST) \
	    --build $(CHECKS_DIR)/xcheck_placed

# Select switch check on the RTL and on the placed netlist, each with its planted
# cases. Both runs go ahead, and the target fails at the end if either failed.
.PHONY: select-check
select-check: $(PLACED_NETLIST) | layout-defined
	@failed=""; \
	$(PYTHON) scripts/select_check.py --self-test $(addprefix --period-ns ,$(GRADE_PERIODS)) --build $(CHECKS_DIR)/select_rtl \
	    || failed="$$failed rtl"; \
	$(PYTHON) scripts/select_check.py --self-test $(addprefix --period-ns ,$(GRADE_PERIODS)) --netlist $(PLACED_NETLIST) \
	    --build $(CHECKS_DIR)/select_placed \
	    || failed="$$failed placed"; \
	if [ -n "$$failed" ]; then echo "select-check: failed:$$failed"; exit 1; fi

# Reset crossing check on the RTL at both grades. The bench clears the register
# file's acknowledge and read word and the slave's request toggle bit by bit at times
# of its own after rst_n falls, because the simulator would clear them all at once.
# It also drops axil_rst_n across an offered access, with the valids left high a few ns.
.PHONY: crossing-check
crossing-check:
	$(PYTHON) scripts/crossing_check.py $(addprefix --period-ns ,$(GRADE_PERIODS)) --build $(CHECKS_DIR)/crossing

# Macro clock gate check on the RTL, and for CI also on the placed netlist, at both
# grades. Both runs go ahead, and the target fails at the end if either failed.
GATE_CHECK_RUNS ?=
GATE_CHECK = $(PYTHON) scripts/gate_check.py --exact $(addprefix --period-ns ,$(GRADE_PERIODS)) \
    $(if $(GATE_CHECK_RUNS),--runs $(GATE_CHECK_RUNS))

.PHONY: gate-check-rtl
gate-check-rtl:
	$(GATE_CHECK) --build $(CHECKS_DIR)/gate_rtl --report $(CHECKS_DIR)/gate_rtl/workload.txt

.PHONY: gate-check
gate-check: $(PLACED_NETLIST) | layout-defined
	@failed=""; \
	$(GATE_CHECK) --build $(CHECKS_DIR)/gate_rtl --report $(CHECKS_DIR)/gate_rtl/workload.txt || failed="$$failed rtl"; \
	$(GATE_CHECK) --netlist $(PLACED_NETLIST) --build $(CHECKS_DIR)/gate_placed \
	    --report $(CHECKS_DIR)/gate_placed/workload.txt || failed="$$failed placed"; \
	if [ -n "$$failed" ]; then echo "gate-check: failed:$$failed"; exit 1; fi

.PHONY: scan-shift
scan-shift: $(PLACED_NETLIST) | layout-defined
	$(PYTHON) scripts/scan_shift.py --netlist $(PLACED_NETLIST) --report $(FLOW_BUILD)/reports/scan_chains.rpt \
	    --build $(CHECKS_DIR)/scan_shift

.PHONY: rules-placed
rules-placed: $(PLACED_DEF) | layout-defined
	$(PYTHON) scripts/check_rules.py --def $(PLACED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --placed --report $(CHECKS_DIR)/rules_placed.rpt

# Drop estimate
# Estimate the static drop of the placed layout from the instance power of an earlier
# whole sign-off run and 10 mW for each macro, the figure of the locked limits. Cells
# that later stages add draw nothing here. Only the sign-off's own analysis judges it.
IR_POWER ?= $(SIGNOFF_DIR)/saft/power/instances.tsv
KIT_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

.PHONY: ir-estimate
ir-estimate: $(PLACED_DEF) | layout-defined
	IR_DEF=$(PLACED_DEF) IR_LEFS="$(FLOW_LEFS)" IR_POWER=$(IR_POWER) IR_MACRO_MW=10.0 IR_KIT_LEF=$(KIT_TECH_LEF) \
	    IR_REPORT=$(CHECKS_DIR)/ir_estimate/placed.rpt openroad -threads 4 -exit scripts/ir_estimate.tcl \
	    | grep "^ir_estimate: "

# Drop at the requirements' macro power
# Estimate the drop of the routed layout from the instance power of the last whole
# sign-off runs at both grades, with each macro at the requirements' figure in all
# (10 mW at 100 MHz, 8 mW at 80 MHz) in place of its Liberty power and the locked
# limits' 10 mW. The integration notes give these figures beside the sign-off's.
.PHONY: ir-requirements
ir-requirements: | route-defined
	IR_DEF=$(ROUTED_DEF) IR_LEFS="$(FLOW_LEFS)" IR_POWER=$(SIGNOFF_DIR)/saft/power/instances.tsv IR_MACRO_MW=10.0 \
	    IR_MACRO_RULE=total IR_KIT_LEF=$(KIT_TECH_LEF) IR_REPORT=$(CHECKS_DIR)/ir_requirements/100mhz.rpt \
	    openroad -threads 4 -exit scripts/ir_estimate.tcl | grep "^ir_estimate: " | sed 's/^/100 MHz: /'
	IR_DEF=$(ROUTED_DEF) IR_LEFS="$(FLOW_LEFS)" IR_POWER=$(SIGNOFF_DIR)/saft_80mhz/power/instances.tsv IR_MACRO_MW=8.0 \
	    IR_MACRO_RULE=total IR_KIT_LEF=$(KIT_TECH_LEF) IR_REPORT=$(CHECKS_DIR)/ir_requirements/80mhz.rpt \
	    openroad -threads 4 -exit scripts/ir_estimate.tcl | grep "^ir_estimate: " | sed 's/^/80 MHz: /'

# Power estimate before routing
# Run the workload on the netlist of the clock-tree database, or of the global route
# with STAGE=grt, and estimate the power at the typical corner with the macro power
# that the locked limits add. Then estimate the drop from that power. Cells that later
# stages add draw nothing here. Only sign-off judges either figure.
SIGNOFF_MACRO_MW := $(shell sed -n 's/^macro_mw\.[A-Za-z0-9_]* *= *//p' signoff/saft.limits.toml)
TYPICAL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(FLOW_BUILD)/macro/$(SRAM_NAME)_TT_1p8V_25C.lib

.PHONY: power-estimate
power-estimate: $(ESTIMATE_DEF) | layout-defined
	@test -n "$(SIGNOFF_MACRO_MW)" || { echo "power-estimate: no macro_mw in signoff/saft.limits.toml"; exit 1; }
	$(PYTHON) scripts/workload_activity.py --netlist $(ESTIMATE_NETLIST) --saif $(ESTIMATE_DIR)/workload.saif \
	    --period-ns $(SAFT_CORE_PERIOD_NS) --build $(ESTIMATE_DIR)/simulation
	$(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/power_estimate.tcl RUN_LOG_NAME_STEM=7_power_$(STAGE) \
	    POWER_DB=$(ESTIMATE_DB).odb POWER_PARASITICS=$(if $(filter grt,$(STAGE)),global_routing,placement) \
	    POWER_SDC=$(CURDIR)/constraints/func.sdc POWER_LIBS="$(TYPICAL_LIBS)" \
	    POWER_SAIF=$(ESTIMATE_DIR)/workload.saif POWER_SCOPE=saft_tb/dut POWER_MACRO_MW=$(SIGNOFF_MACRO_MW) \
	    POWER_REPORT=$(ESTIMATE_DIR)/power.rpt POWER_INSTANCES=$(ESTIMATE_DIR)/instances.tsv run \
	    | grep "^power_estimate: \|ERROR"
	IR_DEF=$(ESTIMATE_DEF) IR_LEFS="$(FLOW_LEFS)" IR_POWER=$(ESTIMATE_DIR)/instances.tsv IR_MACRO_MW=$(SIGNOFF_MACRO_MW) \
	    IR_KIT_LEF=$(KIT_TECH_LEF) IR_REPORT=$(ESTIMATE_DIR)/ir.rpt openroad -threads 4 -exit scripts/ir_estimate.tcl \
	    | grep "^ir_estimate: "

# Power breakdown
# Sum the workload power of the last whole sign-off run by unit and class from its
# instance table and the routed netlist that the run exported, and fail unless the
# sum meets the run's figure.
POWER_BREAKDOWN_DIR := $(CURDIR)/build/power_breakdown

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_DIR)/saft $(SIGNOFF_DIR)/saft/layout/final.v --out $(POWER_BREAKDOWN_DIR)

# Mutant proofs
# Prove every surviving mutant that no testbench run catches unobservable on the RTL,
# and show on a planted variant of each that its proof finds a difference. The runs
# take several minutes, so CI leaves them out.
MUTANT_PROOF_DIR := $(CURDIR)/build/mutant_proof

.PHONY: mutant-proof
mutant-proof:
	$(PYTHON) scripts/mutant_proof.py --self-test --build $(MUTANT_PROOF_DIR)

# Unit equivalence with version 1.6
# Prove every unit of rtl/ equal to its copy in the RTL of version 1.6 (commit af8f5e3),
# and the five units that version 1.7 changes different from it. CI leaves it out.
# FOLD_OPTIONS="--plant tests/cases/fold_planted.patch" runs it on a planted fault,
# which must fail.
FOLD_DIR := $(CURDIR)/build/fold
FOLD_OPTIONS ?=

.PHONY: fold
fold: $(SRAM_LIB)
	$(PYTHON) scripts/fold_check.py --sram-lib $(SRAM_LIB) --build $(FOLD_DIR) $(FOLD_OPTIONS)

# Continuous integration
.PHONY: ci
ci:
	$(MAKE) bench
	$(MAKE) crossing-check
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) xcheck
	$(MAKE) scan-shift
	$(MAKE) rules-placed
	$(MAKE) select-check
	$(MAKE) gate-check

# Routing
# Check the routed layout at the slow corner under every sign-off mode. Each run fails
# on an illegal placement, a broken grid, an open or a router violation, an antenna,
# an unclocked register, an untimed end other than the inputs that drive nothing, or
# a missed slack or limit.
ROUTE_MODES := func bist shift
ROUTE_CHECK_DIR := $(CURDIR)/build/flow/route_checks
ROUTED_SPEF = $(FINAL_DIR)/saft_slow.spef
ROUTE_CHECK_INPUTS = $(ROUTED_DEF) $(ROUTED_SPEF) $(SDC_FILES) $(SRAM_LIB) tools/route_checks.mk tools/route_checks.tcl tools/tools.mk

.PHONY: route-defined
route-defined:
	@test -n "$(ROUTED_DEF)" || { echo "flow/flow.mk defines no ROUTED_DEF"; exit 1; }

$(ROUTE_CHECK_DIR)/inputs.sha256: STAMP_FILES = $(ROUTE_CHECK_INPUTS)
$(ROUTE_CHECK_DIR)/inputs.sha256: STAMP_NOTE = $(LAYOUT_VERSION)
$(ROUTE_CHECK_DIR)/inputs.sha256: $(ROUTE_CHECK_INPUTS) FORCE | route-defined
	@$(update_stamp)

$(ROUTE_CHECK_DIR)/pass: $(ROUTE_CHECK_DIR)/inputs.sha256
	@rm -f $@
	@for mode in $(ROUTE_MODES); do \
	    echo "route: checking $(ROUTED_DEF) under constraints/$$mode.sdc"; \
	    $(call check_route,$(ROUTED_DEF),$(ROUTED_SPEF),constraints/$$mode.sdc,$(ROUTE_CHECK_DIR)/$$mode.json) \
	        > $(ROUTE_CHECK_DIR)/$$mode.log 2>&1 || { grep -v '^read \|INFO ODB' $(ROUTE_CHECK_DIR)/$$mode.log | tail -20; exit 1; }; \
	    grep -h "^worst slack\|^tns" $(ROUTE_CHECK_DIR)/$$mode.log; \
	done
	@touch $@

.PHONY: route
route: $(ROUTED_DEF) $(ROUTE_CHECK_DIR)/pass
	@cat $(FLOW_BUILD)/reports/final_*_*.rpt | grep "^mode" | sed 's/^/route: 100 MHz: /'
	@cat $(SLOW_GRADE_REPORTS)/final_*_*.rpt | grep "^mode" | sed 's/^/route: 80 MHz: /'
	@echo "route: $(ROUTED_DEF)"

.PHONY: gds
gds: $(ROUTED_GDS)
	@echo "gds: $(ROUTED_GDS)"

# Hand-off views
# One session for each corner writes its timing view, from the functional SDC with its
# drivers left out. With several corners loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the chip, so a check compares the views. The SDC of each mode is the one that the routed timing read, with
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
GRADES := 100mhz 80mhz
VIEW_FILES = saft.gds saft.def saft.v saft.lef saft_pins.txt rules.rpt \
    $(foreach corner,$(VIEW_CORNERS),saft_$(corner).spef) \
    $(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),saft_$(grade)_$(corner).lib) \
        $(foreach mode,$(FINAL_MODES),saft_$(grade)_$(mode).sdc))
export TYPICAL_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export TYPICAL_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(FLOW_BUILD)/macro/$(SRAM_NAME)_TT_1p8V_25C.lib
# Keep it out of the results folder, whose LEF files the GDS merge reads
ANTENNA_LEF = $(FLOW_BUILD)/abstract/saft_router.lef
VIEWS_ABSTRACT_LOG = $(FLOW_BUILD)/logs/7_1_abstract_cover.log
VIEWS_ACCESS_LOG = $(FLOW_BUILD)/logs/7_1_abstract_check.log
VIEWS_RULES_LOG = $(FLOW_BUILD)/logs/7_4_rules.log
KIT_TRACKS = $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
BOUNDARY_REFERENCE = tests/cases/boundary_1.2.txt
HANDOFF_INPUTS = $(ROUTED_GDS) $(ROUTED_DEF) $(ROUTED_NETLIST) $(SDC_FILES) $(TYPICAL_RCX_RULES) $(TYPICAL_LIB_FILES) \
    $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/abstract_cover.py $(FLOW_SCRIPTS)/extract.tcl \
    $(FLOW_SCRIPTS)/timing_view.tcl $(KIT_TRACKS) scripts/check_rules.py scripts/check_abstract.py \
    scripts/layout_reader.py scripts/check_boundary.py scripts/check_views.py $(BOUNDARY_REFERENCE)

$(VIEWS_DIR)/inputs.sha256: STAMP_FILES = $(HANDOFF_INPUTS)
$(VIEWS_DIR)/inputs.sha256: STAMP_NOTE = $(LAYOUT_VERSION)
$(VIEWS_DIR)/inputs.sha256: $(HANDOFF_INPUTS) FORCE | route-defined
	@$(update_stamp)

$(VIEWS_DIR)/pass: $(VIEWS_DIR)/inputs.sha256
	@rm -f $@ $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS_DIR) $(dir $(ANTENNA_LEF))
	cp $(ROUTED_GDS) $(ROUTED_DEF) $(ROUTED_NETLIST) $(VIEWS_DIR)/
	$(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=7_1_pin_order \
	    PIN_FILE=$(VIEWS_DIR)/saft_pins.txt ANTENNA_LEF=$(ANTENNA_LEF) run
	@echo "views: writing the abstract $(VIEWS_DIR)/saft.lef"
	@$(PYTHON) $(FLOW_SCRIPTS)/abstract_cover.py --def $(ROUTED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --antenna $(ANTENNA_LEF) --abstract $(VIEWS_DIR)/saft.lef > $(VIEWS_ABSTRACT_LOG) 2>&1 || { tail -20 $(VIEWS_ABSTRACT_LOG); exit 1; }
	@grep "^abstract_cover: \(cover\|wrote\)" $(VIEWS_ABSTRACT_LOG) | sed 's/^abstract_cover: /views: /'
	@echo "views: checking the access to $(VIEWS_DIR)/saft.lef"
	@$(PYTHON) scripts/check_abstract.py --def $(ROUTED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) --tracks $(KIT_TRACKS) \
	    --abstract $(VIEWS_DIR)/saft.lef --self-test > $(VIEWS_ACCESS_LOG) 2>&1 \
	    || { grep "^check_abstract: .*FAIL" $(VIEWS_ACCESS_LOG) | head -20; tail -3 $(VIEWS_ACCESS_LOG); exit 1; }
	@grep "^check_abstract: \(PASS\|self-test PASS\)" $(VIEWS_ACCESS_LOG) | sed 's/^check_abstract: /views: /'
	$(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=7_2_extract_typical CORNER=typical \
	    SPEF_FILE=$(VIEWS_DIR)/saft_typical.spef run
	cp $(FINAL_DIR)/saft_slow.spef $(FINAL_DIR)/saft_fast.spef $(VIEWS_DIR)/
	@for grade in $(GRADES); do \
	    period=$$([ $$grade = 80mhz ] && echo $(SLOW_GRADE_PERIOD) || echo $(SAFT_CORE_PERIOD_NS)); \
	    for corner in $(VIEW_CORNERS); do \
	        SAFT_CORE_PERIOD_NS=$$period $(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/timing_view.tcl \
	            RUN_LOG_NAME_STEM=7_3_timing_view_$${grade}_$$corner CORNER=$$corner \
	            MODE_SDC=$(CURDIR)/constraints/func.sdc SPEF_FILE=$(VIEWS_DIR)/saft_$$corner.spef \
	            LIBERTY_FILE=$(VIEWS_DIR)/saft_$${grade}_$$corner.lib run || exit 1; \
	    done; \
	done
	@echo "views: checking that each timing view is slower at each slower corner"
	@for grade in $(GRADES); do \
	    $(PYTHON) scripts/check_views.py --fast $(VIEWS_DIR)/saft_$${grade}_fast.lib \
	        --typical $(VIEWS_DIR)/saft_$${grade}_typical.lib --slow $(VIEWS_DIR)/saft_$${grade}_slow.lib \
	        --self-test > $(FLOW_BUILD)/logs/7_3_views_$$grade.log 2>&1 \
	        || { grep FAIL $(FLOW_BUILD)/logs/7_3_views_$$grade.log | head; exit 1; }; \
	    grep "^check_views: saft\|self-test PASS\|^check_views: PASS" $(FLOW_BUILD)/logs/7_3_views_$$grade.log | sed 's/^check_views: /views: /'; \
	done
	@for mode in $(FINAL_MODES); do \
	    cp $(FLOW_BUILD)/reports/final_$${mode}_slow.sdc $(VIEWS_DIR)/saft_100mhz_$$mode.sdc; \
	    cp $(SLOW_GRADE_REPORTS)/final_$${mode}_slow.sdc $(VIEWS_DIR)/saft_80mhz_$$mode.sdc; \
	done
	@echo "views: checking the boundary against version 1.2"
	@$(PYTHON) scripts/check_boundary.py --pins $(VIEWS_DIR)/saft_pins.txt --abstract $(VIEWS_DIR)/saft.lef \
	    --reference $(BOUNDARY_REFERENCE) --self-test | sed 's/^check_boundary: /views: /'
	@echo "views: checking the rules on $(ROUTED_DEF) and $(VIEWS_DIR)/saft.lef"
	@$(PYTHON) scripts/check_rules.py --def $(ROUTED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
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
# Build every stage to the GDS, run the whole sign-off at the 100 MHz grade and the
# timing, constraint, bench and gate-level checks at the 80 MHz grade on the same
# layout, and then the project's own checks on the layout and its netlist, the slack of
# the AXI4-Lite reset paths at both grades among them. Every check runs, and the target
# fails at the end if any of them failed. SIGNOFF_FLAGS passes
# options to the sign-off command, such as --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS_DIR := $(SIGNOFF_DIR)/checks
SLOW_GRADE = -D design_file=design_80mhz.json -D core_period=12.5
SLOW_GRADE_CHECKS = design,bench,gatesim,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir

.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(PLACED_DEF) $(ROUTED_GDS) $(ROUTED_DEF)
	@mkdir -p $(SIGNOFF_CHECKS_DIR)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/saft || failed="$$failed signoff"; \
	signoff run $(SIGNOFF_CONFIG) -j 12 $(SLOW_GRADE) --only $(SLOW_GRADE_CHECKS) --out $(SIGNOFF_DIR)/saft_80mhz \
	    || failed="$$failed signoff_80mhz"; \
	$(PYTHON) scripts/check_rules.py --def $(ROUTED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --report $(SIGNOFF_CHECKS_DIR)/rules.rpt || failed="$$failed check_rules"; \
	CLOCK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(FINAL_DIR)/saft_slow.spef CLOCK_REPORT=$(SIGNOFF_CHECKS_DIR)/clock.rpt \
	    openroad -threads 4 -exit scripts/clock_report.tcl || failed="$$failed clock_report"; \
	$(PYTHON) scripts/scan_shift.py --netlist $(ROUTED_NETLIST) --report $(FLOW_BUILD)/reports/scan_chains.rpt \
	    --build $(SIGNOFF_CHECKS_DIR)/scan_shift \
	    || failed="$$failed scan_shift"; \
	$(PYTHON) scripts/xcheck.py --selftest $(addprefix --period-ns ,$(GRADE_PERIODS)) --netlist $(ROUTED_NETLIST) --build $(SIGNOFF_CHECKS_DIR)/xcheck \
	    || failed="$$failed xcheck"; \
	$(PYTHON) scripts/select_check.py --self-test $(addprefix --period-ns ,$(GRADE_PERIODS)) --netlist $(ROUTED_NETLIST) --build $(SIGNOFF_CHECKS_DIR)/select_check \
	    || failed="$$failed select_check"; \
	$(GATE_CHECK) --netlist $(ROUTED_NETLIST) --build $(SIGNOFF_CHECKS_DIR)/gate_check \
	    --report $(SIGNOFF_CHECKS_DIR)/gate_check/workload.txt || failed="$$failed gate_check"; \
	for period in $(GRADE_PERIODS); do \
	    SAFT_CORE_PERIOD_NS=$$period SELECT_DEF=$(ROUTED_DEF) SELECT_SPEF_SLOW=$(FINAL_DIR)/saft_slow.spef \
	        SELECT_SPEF_FAST=$(FINAL_DIR)/saft_fast.spef SELECT_SRAM_LEF=$(FLOW_SRAM_LEF) SELECT_SRAM_LIB=$(SRAM_LIB) \
	        SELECT_REPORT_DIR=$(SIGNOFF_CHECKS_DIR)/select_paths_$$period \
	        openroad -threads 4 -exit scripts/select_paths.tcl || failed="$$failed select_paths_$$period"; \
	    SAFT_CORE_PERIOD_NS=$$period RESET_DEF=$(ROUTED_DEF) RESET_SPEF_SLOW=$(FINAL_DIR)/saft_slow.spef \
	        RESET_SPEF_FAST=$(FINAL_DIR)/saft_fast.spef RESET_SRAM_LEF=$(FLOW_SRAM_LEF) RESET_SRAM_LIB=$(SRAM_LIB) \
	        RESET_REPORT_DIR=$(SIGNOFF_CHECKS_DIR)/reset_paths_$$period \
	        openroad -threads 4 -exit scripts/reset_paths.tcl || failed="$$failed reset_paths_$$period"; \
	done; \
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) || failed="$$failed check_floorplan"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"
