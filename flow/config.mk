# Linville-SAFT layout settings

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

# Design
export DESIGN_NAME = saft
export DESIGN_NICKNAME = saft
export PLATFORM = sky130hd
export NUM_CORES = 4

# Inputs
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/flow.sdc
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(FLOW_BUILD)/macro/$(SRAM).lef
export ADDITIONAL_LIBS = $(FLOW_BUILD)/macro/$(SRAM)_TT_1p8V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Routing layers, met5 for the grid only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
# Leave the soft blockages to the macro script, which places every macro itself
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/reserved_tracks.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree and routing legalize too
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
