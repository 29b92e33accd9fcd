# Clock layers in detailed routing

# Give the upper clock nets met3 and met4, which the router keeps to except on
# its ways into pins. Global routing holds them there already.
set upper [upper_clock_nets {clk axil_clk}]
set nets [get_nets [lmap net $upper {$net getName}]]
if {[llength $nets] != [llength $upper]} {
  utl::error FLW 981 "Found [llength $nets] of the [llength $upper] upper clock nets by name."
}
set_net_routing -layers met3-met4 $nets
puts "Held [llength $nets] upper clock nets to met3 and met4"
