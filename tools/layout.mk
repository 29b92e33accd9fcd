# Layout tool settings past placement

# Bound the tree's skew to 0.3 ns, the spread that sign-off allows the port
# registers around their mean. Without a bound the tree builder spends skew on
# timing. Hold the register clock pins to 0.2 ns of slew at the slow corner, which
# keeps them under the 0.15 ns that sign-off allows at the typical one.
# flow/config.mk adds these to the flow's own tree settings.
export CTS_TOOL_ARGS = -max_skew 0.3 -max_sink_slew 0.2

# Detailed route
export DETAIL_ROUTE_TOOL_TCL = $(CURDIR)/tools/clock_layers.tcl

# Stage inputs
FLOW_TOOL_FILES = $(CURDIR)/tools/layout.mk $(CURDIR)/tools/clock_layers.tcl
