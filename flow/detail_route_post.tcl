# Detailed route again where clock nets left their stacks

# Take up every wire of an upper clock net that still has met1 or met2 wire, stack
# its pins anew on the next access point, and route it again with the rest in
# place. The stacks are fixed, so a round changes no other net's stacks.
set repair_report [open $::env(REPORTS_DIR)/clock_layer_repair.rpt w]
puts $repair_report "round net"
set low [low_clock_nets]
for {set round 1} {$round <= 4} {incr round} {
  puts "Round $round: [llength $low] upper clock nets with met1 or met2 wire"
  if {[llength $low] == 0} {
    break
  }
  foreach net $low {
    puts $repair_report "$round [$net getName]"
    stack_net $net $round
  }
  detailed_route {*}$::all_args
  set low [low_clock_nets]
}

# Report what is left
puts "Left [llength $low] upper clock nets with met1 or met2 wire"
foreach net $low {
  puts $repair_report "left [$net getName]"
}
close $repair_report
if {[llength $low] > 0} {
  utl::warn FLW 986 "[llength $low] upper clock nets keep met1 or met2 wire, which the rule report counts."
}
