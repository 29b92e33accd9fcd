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
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
# Leave the soft blockages to the macro script, which places every macro itself
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/reserved_tracks.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_additions.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
# Spare groups are added ahead of detailed placement, which makes them legal, and
# fixed after it.
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_fix.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree step repairs nothing itself. The post-tree hook reads the constraints
# again, so that the port budgets count from the built tree, and then repairs.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Build below the trunk with clkinv_16 alone, which passes a level in about 0.2 ns
# at the slow corner where a two-stage clock buffer takes twice that. Given the
# smaller inverter too, the tree builder put it on long branches and lost 0.3 ns
# there. Clusters take up to 32 registers within 100 um. The clock-tree hook adds
# the nets to build on, and the tool's own options are added from tools/.
export CTS_ARGS = -buf_list sky130_fd_sc_hd__clkinv_16 -root_buf sky130_fd_sc_hd__clkinv_16 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 100 $(CTS_TOOL_ARGS)
export FLOW_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 0.15

# Repair setup to 0.1 ns at the tree and on the global routes. The tracker's
# correlator paths lost 0.11 ns from their global-route estimate to the routed
# extraction in version 1.7 and missed by 0.02 ns with no margin.
export SETUP_SLACK_MARGIN = 0.1

# Global route
# Antennas are repaired in the post-route hook, with a margin on the ratios.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_post.tcl
export OR_SEED = 1

# Final views
# Metal fill is left to the chip, which fills around its own wires on the reserved
# met4 tracks. Filler cells close the rows.
export USE_FILL = 0
export SLOW_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export FAST_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
