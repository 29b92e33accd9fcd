# Layout tool settings past placement

# Bound the tree's skew to 0.3 ns, the spread that sign-off allows the port
# registers around their mean. Without a bound the tree builder spends skew on
# timing. Hold the tree's sinks to 0.18 ns of slew at the slow corner. A clock
# gate passes the slew of its clock input on to its registers, and with 0.2 ns
# the 1.7 layout gave 120.3 ps at one gate's registers at the typical corner,
# over the 120 ps that sign-off's goal keeps for a spare flop.
# flow/config.mk adds these to the flow's own tree settings.
export CTS_TOOL_ARGS = -max_skew 0.3 -max_sink_slew 0.18

# Detailed route
export DETAIL_ROUTE_TOOL_TCL = $(CURDIR)/tools/clock_layers.tcl

# Stage inputs
FLOW_TOOL_FILES = $(CURDIR)/tools/layout.mk $(CURDIR)/tools/clock_layers.tcl
