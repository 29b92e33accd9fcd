# Post-tree repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep every clock gate at sdlclkp_4, whose clock pin the router reaches with a
# straight via stack (see clock_align.tcl). The tree builder sizes some down.
set gate_master sky130_fd_sc_hd__sdlclkp_4
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
  if {[get_property $gate ref_name] ne $gate_master} {
    replace_cell $gate $gate_master
  }
}
set_dont_touch [get_cells -filter "ref_name == $gate_master" *]

# Mean latency of a clock's registers at the slow corner, macros and clock gates left out
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *dlclkp* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 973 "Clock $clock reaches no register."
  }
  return [expr {$total / $count}]
}

# Walk a clock net through buffers and inverters, never through a clock gate, and
# return each net that carries the clock unturned, with its driver's place, its
# arrival at the slow corner, and the register clock pins on it. The first net has
# no driver of its own in the list.
proc clock_tree_nets {start} {
  set found {}
  set level [list [list $start 0 ""]]
  while {[llength $level] > 0} {
    set next {}
    foreach item $level {
      lassign $item net inverted driver
      set registers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [string match *dlclkp* [$master getName]]} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $iterm
          continue
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
          continue
        }
        set flip [string match *inv* [$master getName]]
        lappend next [list [[lindex $outputs 0] getNet] [expr {$inverted ^ $flip}] [lindex $outputs 0]]
      }
      if {$driver eq ""} {
        lappend found [list $net 0 0 "" $registers]
      } elseif {!$inverted} {
        lassign [[$driver getInst] getLocation] x y
        set arrival [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
        lappend found [list $net $x $y $arrival $registers]
      }
    }
    set level $next
  }
  return $found
}

# Mean arrival at the slow corner over a list of register clock pins
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# Pick the tree net whose arrival comes nearest the wanted one, at 0.3 ns a
# millimetre of the way to it, so that a far net must earn its wire
proc nearest_arrival {nets wanted x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach candidate $nets {
    lassign $candidate net net_x net_y arrival
    if {$arrival eq ""} {
      continue
    }
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    set cost [expr {abs($arrival - $wanted) + 0.0003 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $distance]
    }
  }
  return $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim the SRAM clock pins at the mean arrival of the registers that hang on the
# tree itself, without a gate between
set tree [clock_tree_nets [[$block findBTerm clk] getNet]]
set ungated {}
foreach item $tree {
  lappend ungated {*}[lindex $item 4]
}
set aim [mean_arrival $ungated]
puts [format "clk: %d registers on the tree itself, mean arrival %.3f ns" [llength $ungated] $aim]

# Hang each SRAM port's clock gate, placed at its macro pin, on the tree net that
# meets the aim less the gate's delay, so that each macro branch keeps one stage
# and the pin arrives with the registers. A gate in front of a tree buffer would
# add its delay to the half-cycle read paths and to the insertion delay. A macro
# pin straight on an upper net would take that net off met3 and met4 in routing.
# A net serves the gates of one macro alone, because each gate can bring up to a
# millimetre of wire, and one leaf that took four buffers from two columns rose
# to 0.56 ns of slew.
set gate_delay 0.45
set hung {}
set net_macros [dict create]
foreach entry $::sram_clock_gates {
  lassign $entry gate_name inst_name pin_name port_name
  set gate [$block findInst $gate_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set free_nets {}
  foreach item $tree {
    set id [[lindex $item 0] getId]
    if {![dict exists $net_macros $id] || [dict get $net_macros $id] eq $inst_name} {
      lappend free_nets $item
    }
  }
  lassign [nearest_arrival $free_nets [expr {$aim - $gate_delay}] $pin_x $pin_y] net cost distance
  dict set net_macros [$net getId] $inst_name
  $gate setDoNotTouch 0
  [$gate findITerm CLK] connect $net
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1
  lappend hung [list $iterm [$net getName] $distance]
}
puts "Hung [llength $hung] SRAM port clock gates on the register tree"

# Delay the axil_clk tree at its root until one more cell would take it past the
# mean of the clk tree. The two clocks are timed together, and a shallow axil_clk
# tree would need hold buffers of about the difference on every crossing. Past
# the mean it would run over the clk tree's latest sink. The first cell is taken
# to add 0.25 ns, and each later one what the last added. The delay cells stand
# beside the tree's first cell.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set root_net [[$block findBTerm axil_clk] getNet]
set root_cell ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_cell [$iterm getInst]
  }
}
if {$root_cell eq ""} {
  utl::error FLW 974 "axil_clk drives no cell."
}
lassign [$root_cell getLocation] root_x root_y
set target [mean_register_latency clk]
set latency [mean_register_latency axil_clk]
set step 0.25
set added 0
while {$target - $latency > $step && $added < 12} {
  insert_buffer -net $root_net -buffer_cell $delay_cell \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu + 5.0 * ($added + 1)}]] \
    -buffer_name axil_clk_delay -net_name axil_clk_delay
  estimate_parasitics -placement
  set before $latency
  set latency [mean_register_latency axil_clk]
  set step [expr {$latency - $before}]
  incr added
}
puts [format "Balanced axil_clk with %d delay cells: mean latency %.3f ns against %.3f ns of clk" \
  $added $latency $target]

# Buffer the long clock wires that the delay cells added
repair_clock_nets

# Read the constraints again, with port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Fix the upper clock cells in place and legalize the repair buffers around them
source [file join [file dirname [info script]] clock_align.tcl]
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each SRAM clock pin's latency at the slow corner against the registers
set mean [mean_register_latency clk]
set report [open $::env(REPORTS_DIR)/sram_clock_pins.rpt w]
puts $report [format "register_mean_ns %.3f" $mean]
foreach item $hung {
  lassign $item iterm net distance
  puts $report [format "%s/%s net %s %.1f um latency_ns %.3f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $net $distance [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]]
}
close $report
