# Detailed route again where clock stacks were lost

# Where the router moved a stack to make way, the net has met1 or met2 wire again.
# Stack those nets anew on the next access point of each pin, and route them again
# with the rest in place. From the third round on, the stack at each driver is
# fixed, because the router kept entering some clkinv_16 outputs off the met2
# tracks, and the other upper clock nets whose met3 wire passes over a pin of
# those nets are stacked and routed again too, because such a wire takes the
# track that the pin's stack needs. From the fifth round on, the cell at each
# pin that still has such a piece moves to a free place in another R0 row.
set repair_report [open $::env(REPORTS_DIR)/clock_layer_repair.rpt w]
puts $repair_report "round net"
for {set round 1} {$round <= 7} {incr round} {
  set low [low_clock_nets]
  puts "Round $round: [llength $low] upper clock nets with met1 or met2 wire"
  foreach net $low {
    puts $repair_report "$round [$net getName]"
  }
  if {[llength $low] == 0} {
    break
  }
  if {$round >= 5} {
    foreach net $low {
      foreach inst [cells_at_low_wire $net] {
        if {[move_to_free_row $inst]} {
          puts "  moved [$inst getName] to [$inst getLocation]"
        }
      }
    }
  }
  if {$round < 3} {
    foreach net $low {
      stack_net $net $round
    }
  } else {
    set crossing [crossing_clock_nets $low]
    puts "  with [llength $crossing] clock nets that cross their pins"
    foreach net $low {
      stack_net $net [expr {$round - 3}] 1
    }
    foreach net $crossing {
      stack_net $net 0
    }
  }
  detailed_route {*}$::all_args
}
set low [low_clock_nets]
puts "Left [llength $low] upper clock nets with met1 or met2 wire"
foreach net $low {
  puts $repair_report "left [$net getName]"
}
close $repair_report
