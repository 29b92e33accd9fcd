# Layout through placement

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_STAMPS = $(FLOW_BUILD)/stamps
SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/saft.v
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/flow.sdc
PLACED_DEF = $(FLOW_BUILD)/saft_placed.def
PLACED_NETLIST = $(FLOW_BUILD)/saft_placed.v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk \
  FLOW_BUILD=$(FLOW_BUILD) \
  SDC_FILE=$(FLOW_SDC) \
  WORK_HOME=$(FLOW_BUILD) \
  RESULTS_DIR=$(FLOW_RESULTS) \
  LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/objects

# Record a stage's inputs by content, touching the stamp only when they change.
# The tool's version and the core period count as inputs too.
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ cat $(1); echo "$(LAYOUT_VERSION) $(SAFT_CORE_PERIOD_NS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SYNTH_INPUTS = $(SYNTH_NETLIST_FILES) $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) \
  $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/flow.mk $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef $(SRAM_VIEWS)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha $(addprefix $(FLOW_SCRIPTS)/, \
  outline.tcl tracks.tcl footprint.tcl scan_replace.tcl macros.tcl tapcell.tcl reserved_tracks.tcl pdn.tcl \
  grid_additions.tcl macro_bars.tcl grid_ties.tcl supply_pins.tcl)
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha $(addprefix $(FLOW_SCRIPTS)/, padding.tcl scan_stitch.tcl \
  spares.tcl spares_fix.tcl spare_groups.py)
VIEW_INPUTS = $(FLOW_STAMPS)/place.sha $(addprefix $(FLOW_SCRIPTS)/, placed_views.tcl placed_timing.tcl layout_image.tcl)
CTS_INPUTS = $(FLOW_STAMPS)/place.sha $(addprefix $(FLOW_SCRIPTS)/, cts.tcl post_cts.tcl clock_align.tcl clock_nets.tcl padding.tcl) \
  $(FLOW_TOOL_FILES)
GRT_INPUTS = $(FLOW_STAMPS)/cts.sha $(addprefix $(FLOW_SCRIPTS)/, global_route.tcl global_route_post.tcl downsize.tcl antenna.tcl)
ROUTE_INPUTS = $(FLOW_STAMPS)/grt.sha $(addprefix $(FLOW_SCRIPTS)/, detail_route.tcl detail_route_post.tcl \
  clock_nets.tcl clock_stacks.tcl) $(FLOW_TOOL_FILES)
FINAL_INPUTS = $(FLOW_STAMPS)/route.sha $(addprefix $(FLOW_SCRIPTS)/, final.tcl extract.tcl final_timing.tcl \
  layout_image.tcl) $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
GDS_INPUTS = $(FLOW_STAMPS)/final.sha $(FLOW_SCRIPTS)/gds.py

.PHONY: flow-place flow-floorplan flow-clean flow-always flow-route flow-gds
flow-always:

$(FLOW_STAMPS)/synth.sha: $(SYNTH_INPUTS) flow-always
	$(call stamp,$(SYNTH_INPUTS))
$(FLOW_STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) flow-always
	$(call stamp,$(FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/place.sha: $(PLACE_INPUTS) flow-always
	$(call stamp,$(PLACE_INPUTS))
$(FLOW_STAMPS)/views.sha: $(VIEW_INPUTS) flow-always
	$(call stamp,$(VIEW_INPUTS))
$(FLOW_STAMPS)/cts.sha: $(CTS_INPUTS) flow-always
	$(call stamp,$(CTS_INPUTS))
$(FLOW_STAMPS)/grt.sha: $(GRT_INPUTS) flow-always
	$(call stamp,$(GRT_INPUTS))
$(FLOW_STAMPS)/route.sha: $(ROUTE_INPUTS) flow-always
	$(call stamp,$(ROUTE_INPUTS))
$(FLOW_STAMPS)/final.sha: $(FINAL_INPUTS) flow-always
	$(call stamp,$(FINAL_INPUTS))
$(FLOW_STAMPS)/gds.sha: $(GDS_INPUTS) flow-always
	$(call stamp,$(GDS_INPUTS))

# Macro views for the flow: no 0.04 ns slew limit, which no cell meets, and a
# gate area on every input, which the kit leaves out, so that antenna repair sees the pins
$(FLOW_BUILD)/macro/$(SRAM_NAME).lef: $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
	@mkdir -p $(dir $@)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
$(FLOW_BUILD)/macro/$(SRAM_NAME)_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@
FLOW_MACRO_VIEWS = $(FLOW_BUILD)/macro/$(SRAM_NAME).lef $(FLOW_BUILD)/macro/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOW_SRAM_LEF = $(FLOW_BUILD)/macro/$(SRAM_NAME).lef

# Read the netlist and the flow constraints
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha | $(FLOW_MACRO_VIEWS)
	@mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST_FILES) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Outline, pins, scan flops, macros, taps and grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

# Global placement, scan chains, repair and legal placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

# Placed DEF and netlist, figures, checks in every mode, and a picture
PLACED_MODES ?= func bist shift
PLACED_IMAGE = $(FLOW_BUILD)/placement.png
IMAGE_EXE ?= $(shell command -v openroad)
$(PLACED_DEF): $(FLOW_STAMPS)/views.sha | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/placed_views.tcl RUN_LOG_NAME_STEM=3_6_placed_views \
	  PLACED_DEF=$@.new PLACED_NETLIST=$(PLACED_NETLIST) run
	for mode in $(PLACED_MODES); do \
	  $(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_$$mode \
	    MODE_SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc run || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$(IMAGE_EXE) RUN_SCRIPT=$(FLOW_SCRIPTS)/layout_image.tcl \
	  RUN_LOG_NAME_STEM=3_8_placement_image IMAGE_DEF=$@.new IMAGE_FILE=$(PLACED_IMAGE) run
	grep -H "Elapsed time" $(FLOW_BUILD)/logs/[123]_*.log | sed 's|.*/||; s|\.log:Elapsed time: | |; s|\[h:\]min:sec.*||' \
	  > $(FLOW_BUILD)/reports/stage_times.rpt
	mv $@.new $@
	@echo "Placed design in $@"

# Arguments of the floorplan check
FLOW_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_BUILD)/macro/$(SRAM_NAME).lef
FLOORPLAN_CHECK_ARGS = --def $(PLACED_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
  --config $(FLOW_SCRIPTS)/config.mk --tracks $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl --self-test

# Clock trees, SRAM clock pins, axil_clk balance and repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) FLOW_CONSTRAINTS=$(FLOW_SDC) do-4_1_cts do-4_cts

# Global route, repair on its parasitics and antenna repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Clock-tree or global-route views
# Write the DEF and netlist of the database that STAGE names (cts or grt) for the
# estimates before routing. The simulator and the drop analysis take these, because
# they cannot read the router's database.
STAGE ?= cts
ESTIMATE_DB = $(if $(filter grt,$(STAGE)),5_1_grt,4_cts)
ESTIMATE_DIR = $(FLOW_BUILD)/estimate/$(STAGE)
ESTIMATE_DEF = $(ESTIMATE_DIR)/saft.def
ESTIMATE_NETLIST = $(ESTIMATE_DIR)/saft.v
$(ESTIMATE_DEF): $(FLOW_RESULTS)/$(ESTIMATE_DB).odb
	@test "$(STAGE)" = cts -o "$(STAGE)" = grt || { echo "STAGE is cts or grt, not $(STAGE)"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	$(ORFS) $(ESTIMATE_DB).odb.def $(ESTIMATE_DB).odb.v
	mv $(FLOW_RESULTS)/$(ESTIMATE_DB).odb.v $(ESTIMATE_NETLIST)
	mv $(FLOW_RESULTS)/$(ESTIMATE_DB).odb.def $@

# Decap, detailed route and filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, parasitics at both corners, timing in every mode and a picture
FINAL_DIR = $(FLOW_BUILD)/final
ROUTED_DEF = $(FINAL_DIR)/saft.def
ROUTED_NETLIST = $(FINAL_DIR)/saft.v
ROUTED_IMAGE = $(FLOW_BUILD)/routed.png
FINAL_CORNERS = slow fast
FINAL_MODES = func bist shift
# Time the same layout at the 80 MHz grade too, into a folder of its own
SLOW_GRADE_PERIOD ?= 12.5
SLOW_GRADE_REPORTS = $(FLOW_BUILD)/reports/80mhz
$(ROUTED_DEF): $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/5_route.odb
	@mkdir -p $(FINAL_DIR)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=6_1_final run
	for corner in $(FINAL_CORNERS); do \
	  $(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=6_2_extract_$$corner CORNER=$$corner \
	    SPEF_FILE=$(FINAL_DIR)/saft_$$corner.spef run || exit 1; \
	done
	for corner in $(FINAL_CORNERS); do for mode in $(FINAL_MODES); do \
	  $(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/final_timing.tcl RUN_LOG_NAME_STEM=6_3_timing_$${mode}_$$corner \
	    CORNER=$$corner MODE=$$mode MODE_SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc \
	    SPEF_FILE=$(FINAL_DIR)/saft_$$corner.spef SDC_OUT=$(FLOW_BUILD)/reports/final_$${mode}_$$corner.sdc run || exit 1; \
	done; done
	mkdir -p $(SLOW_GRADE_REPORTS)
	for corner in $(FINAL_CORNERS); do for mode in $(FINAL_MODES); do \
	  SAFT_CORE_PERIOD_NS=$(SLOW_GRADE_PERIOD) $(ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/final_timing.tcl \
	    RUN_LOG_NAME_STEM=6_3_timing_80mhz_$${mode}_$$corner REPORTS_DIR=$(SLOW_GRADE_REPORTS) \
	    CORNER=$$corner MODE=$$mode MODE_SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc \
	    SPEF_FILE=$(FINAL_DIR)/saft_$$corner.spef SDC_OUT=$(SLOW_GRADE_REPORTS)/final_$${mode}_$$corner.sdc run || exit 1; \
	done; done
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$(IMAGE_EXE) RUN_SCRIPT=$(FLOW_SCRIPTS)/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_4_routed_image IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(ROUTED_IMAGE) run
	cp $(FLOW_RESULTS)/6_final.v $(ROUTED_NETLIST)
	grep -H "Elapsed time" $(FLOW_BUILD)/logs/[456]_*.log \
	  | sed 's|.*/||; s|\.log:Elapsed time: | |; s|\[h:\]min:sec\..*Peak memory: | |' \
	  > $(FLOW_BUILD)/reports/route_stage_times.rpt
	cp $(FLOW_RESULTS)/6_final.def $@
	@echo "Routed design in $@"

# GDS with the pin shapes on drawn metal
ROUTED_GDS = $(FINAL_DIR)/saft.gds
$(ROUTED_GDS): $(FLOW_STAMPS)/gds.sha | $(ROUTED_DEF)
	$(ORFS) do-gds
	$(PYTHON) $(FLOW_SCRIPTS)/gds.py $(FLOW_RESULTS)/6_final.gds $(@:.gds=.new.gds)
	mv $(@:.gds=.new.gds) $@

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(PLACED_DEF)
flow-route: $(ROUTED_DEF)
flow-gds: $(ROUTED_GDS)

flow-clean:
	rm -rf $(FLOW_BUILD)
