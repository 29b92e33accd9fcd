# Version 1.5 on the layout of version 1.4

# The patch connects spare cells of the 1.4 layout and changes metal and vias only.
# It is applied to the placed layout, where the spares already stand, for the
# netlist checks in CI, and to the routed layout, which it routes anew where pins
# changed and which sign-off judges.
ECO_BUILD ?= $(PROJECT_ROOT)/build/eco/layout
ECO_RESULTS = $(ECO_BUILD)/results
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_TABLE = $(PROJECT_ROOT)/eco/spares-1.5.txt
ECO_PLACED_DEF = $(ECO_BUILD)/saft_placed.def
ECO_PLACED_NETLIST = $(ECO_BUILD)/saft_placed.v
ECO_CHAIN_REPORT = $(ECO_BUILD)/reports/scan_chains.rpt

# The table names cells and pins of one layout, so patch only that layout: the placed
# and routed DEF of version 1.4 as run release-1.4 wrote them (sha256sum)
BASE_PLACED_SUM = 97e89db7c9304b25eeb1ca08085c60d9d7bbc2fac88248d1b6c5d982902e60b5
BASE_ROUTED_SUM = e05f39f83e9c018b639927e5b23d64a2b39f4adc446ea8124ec4fc4cee893241
check_base = test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$(2)" \
  || { echo "patch: $(1) is not the layout of version 1.4 that the table was made on"; exit 1; }

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk \
  FLOW_BUILD=$(FLOW_BUILD) \
  SDC_FILE=$(FLOW_SDC) \
  WORK_HOME=$(ECO_BUILD) \
  RESULTS_DIR=$(ECO_RESULTS) \
  LOG_DIR=$(ECO_BUILD)/logs \
  REPORTS_DIR=$(ECO_BUILD)/reports \
  OBJECTS_DIR=$(ECO_BUILD)/objects

define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@{ cat $(1); echo "$(LAYOUT_VERSION)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of patch stage $(notdir $(basename $@)) changed"; fi
endef

ECO_PATCH_FILES = $(ECO_TABLE) $(FLOW_SCRIPTS)/eco_patch.tcl
ECO_PLACE_INPUTS = $(FLOW_STAMPS)/views.sha $(ECO_PATCH_FILES) $(FLOW_SCRIPTS)/eco_placed.tcl
ECO_ROUTE_INPUTS = $(FLOW_STAMPS)/final.sha $(ECO_PATCH_FILES) $(addprefix $(FLOW_SCRIPTS)/, eco_route.tcl \
  global_route.tcl clock_nets.tcl padding.tcl) $(FLOW_TOOL_FILES)
ECO_FINAL_INPUTS = $(ECO_STAMPS)/route.sha $(addprefix $(FLOW_SCRIPTS)/, final.tcl extract.tcl final_timing.tcl \
  layout_image.tcl) $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
ECO_GDS_INPUTS = $(ECO_STAMPS)/final.sha $(FLOW_SCRIPTS)/gds.py

$(ECO_STAMPS)/place.sha: $(ECO_PLACE_INPUTS) flow-always
	$(call eco_stamp,$(ECO_PLACE_INPUTS))
$(ECO_STAMPS)/route.sha: $(ECO_ROUTE_INPUTS) flow-always
	$(call eco_stamp,$(ECO_ROUTE_INPUTS))
$(ECO_STAMPS)/final.sha: $(ECO_FINAL_INPUTS) flow-always
	$(call eco_stamp,$(ECO_FINAL_INPUTS))
$(ECO_STAMPS)/gds.sha: $(ECO_GDS_INPUTS) flow-always
	$(call eco_stamp,$(ECO_GDS_INPUTS))

# Patch the placed layout, and write its DEF, netlist and chain report
$(ECO_PLACED_DEF): $(ECO_STAMPS)/place.sha | $(PLACED_DEF)
	@$(call check_base,$(PLACED_DEF),$(BASE_PLACED_SUM))
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_placed.tcl RUN_LOG_NAME_STEM=3_9_eco_placed \
	  BASE_ODB=$(FLOW_RESULTS)/3_place.odb BASE_SDC=$(FLOW_RESULTS)/3_place.sdc ECO_TABLE=$(ECO_TABLE) \
	  BASE_CHAIN_REPORT=$(FLOW_BUILD)/reports/scan_chains.rpt \
	  ECO_PLACED_DEF=$@.new ECO_PLACED_NETLIST=$(ECO_PLACED_NETLIST) run
	mv $@.new $@
	@echo "Patched placement in $@"

# Patch the routed layout of version 1.4 and route the changed nets
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/route.sha | $(ROUTED_DEF)
	@$(call check_base,$(ROUTED_DEF),$(BASE_ROUTED_SUM))
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  BASE_ODB=$(FLOW_RESULTS)/6_final.odb BASE_SDC=$(FLOW_RESULTS)/6_final.sdc ECO_TABLE=$(ECO_TABLE) \
	  BASE_CHAIN_REPORT=$(FLOW_BUILD)/reports/scan_chains.rpt run
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc

# Final database, parasitics at both corners, timing in every mode at both grades
# and a picture
ECO_DEF = $(ECO_FINAL_DIR)/saft.def
ECO_NETLIST = $(ECO_FINAL_DIR)/saft.v
ECO_IMAGE = $(ECO_BUILD)/routed.png
ECO_SLOW_GRADE_REPORTS = $(ECO_BUILD)/reports/80mhz
$(ECO_DEF): $(ECO_STAMPS)/final.sha | $(ECO_RESULTS)/5_route.odb
	@mkdir -p $(ECO_FINAL_DIR)
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=6_1_final run
	for corner in $(FINAL_CORNERS); do \
	  $(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=6_2_extract_$$corner CORNER=$$corner \
	    SPEF_FILE=$(ECO_FINAL_DIR)/saft_$$corner.spef run || exit 1; \
	done
	for corner in $(FINAL_CORNERS); do for mode in $(FINAL_MODES); do \
	  $(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/final_timing.tcl RUN_LOG_NAME_STEM=6_3_timing_$${mode}_$$corner \
	    CORNER=$$corner MODE=$$mode MODE_SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc \
	    SPEF_FILE=$(ECO_FINAL_DIR)/saft_$$corner.spef SDC_OUT=$(ECO_BUILD)/reports/final_$${mode}_$$corner.sdc run || exit 1; \
	done; done
	mkdir -p $(ECO_SLOW_GRADE_REPORTS)
	for corner in $(FINAL_CORNERS); do for mode in $(FINAL_MODES); do \
	  SAFT_CORE_PERIOD_NS=$(SLOW_GRADE_PERIOD) $(ECO_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/final_timing.tcl \
	    RUN_LOG_NAME_STEM=6_3_timing_80mhz_$${mode}_$$corner REPORTS_DIR=$(ECO_SLOW_GRADE_REPORTS) \
	    CORNER=$$corner MODE=$$mode MODE_SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc \
	    SPEF_FILE=$(ECO_FINAL_DIR)/saft_$$corner.spef SDC_OUT=$(ECO_SLOW_GRADE_REPORTS)/final_$${mode}_$$corner.sdc run || exit 1; \
	done; done
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) OPENROAD_EXE=$(IMAGE_EXE) RUN_SCRIPT=$(FLOW_SCRIPTS)/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_4_routed_image IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$(ECO_IMAGE) run
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_RESULTS)/6_final.def $@
	@echo "Patched routed design in $@"

# GDS with the pin shapes on drawn metal
ECO_GDS = $(ECO_FINAL_DIR)/saft.gds
$(ECO_GDS): $(ECO_STAMPS)/gds.sha | $(ECO_DEF)
	$(ECO_ORFS) do-gds
	$(PYTHON) $(FLOW_SCRIPTS)/gds.py $(ECO_RESULTS)/6_final.gds $(@:.gds=.new.gds)
	mv $(@:.gds=.new.gds) $@

.PHONY: eco-place eco-route eco-gds
eco-place: $(ECO_PLACED_DEF)
eco-route: $(ECO_DEF)
eco-gds: $(ECO_GDS)
