# Detailed route again where clock stacks were lost

# Where the router moved a stack to make way, the net has met1 or met2 wire again.
# Stack those nets anew on the next access point of each pin, and route them again
# with the rest in place. From the third round on, the stack at each driver is
# fixed: the router then joins it as it stands, where before it kept entering
# some clkinv_16 outputs off the met2 tracks.
for {set round 1} {$round <= 5} {incr round} {
  set low [low_clock_nets]
  puts "Round $round: [llength $low] upper clock nets with met1 or met2 wire"
  if {[llength $low] == 0} {
    break
  }
  foreach net $low {
    if {$round < 3} {
      stack_net $net $round
    } else {
      stack_net $net [expr {$round - 3}] 1
    }
  }
  detailed_route {*}$::all_args
}
set low [low_clock_nets]
puts "Left [llength $low] upper clock nets with met1 or met2 wire"
