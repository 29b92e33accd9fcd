# Post-tree repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Follow a clock from its port through the tree's buffers and inverters, never
# through a clock gate, and return the upright nets between the port net and the
# register leaves with the places of their cells
proc upright_tree_nets {port_name} {
  set block [ord::get_db_block]
  set found {}
  set level [list [list [[$block findBTerm $port_name] getNet] 0]]
  while {[llength $level] > 0} {
    set next {}
    foreach item $level {
      lassign $item net inverted
      set registers 0
      set places {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lappend places [$inst getLocation]
        if {![$iterm isInputSignal] || [$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
          incr registers
          continue
        }
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
          continue
        }
        set flip [string match *inv* [$master getName]]
        lappend next [list [[lindex $outputs 0] getNet] [expr {$inverted ^ $flip}]]
      }
      if {$registers == 0 && !$inverted && [llength [$net getBTerms]] == 0} {
        lappend found [list $net $places]
      }
    }
    set level $next
  }
  return $found
}

# Hang each SRAM clock pin on the nearest upright tree net above the register
# leaves, through a buffer beside that net's nearest cell. The face registers are
# gated, so the nearest register leaf can lie far from the macro, and a macro pin
# straight on an upper net would take that net off met3 and met4 in routing. The
# pins on the west faces of C0 and C1 lie about 1.1 mm from any such net: a pin
# further than 700 um gets a second buffer halfway, to keep its slew under 0.5 ns.
set macro_buffer sky130_fd_sc_hd__clkbuf_8
set nets_by_port {}
set hung {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name port_name
  if {![dict exists $nets_by_port $port_name]} {
    set nets [upright_tree_nets $port_name]
    if {[llength $nets] == 0} {
      utl::error FLW 972 "Clock $port_name has no upright tree net to hang the SRAM clock pins on."
    }
    dict set nets_by_port $port_name $nets
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate [dict get $nets_by_port $port_name] {
    lassign $candidate net places
    foreach place $places {
      lassign $place x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $net $place $distance]
      }
    }
  }
  lassign $best net place distance
  set buffers [expr {$distance > 700.0 ? 2 : 1}]
  lassign $place start_x start_y
  $iterm connect $net
  for {set index 0} {$index < $buffers} {incr index} {
    set share [expr {double($index) / $buffers}]
    set location [list [expr {($start_x + $share * ($pin_x - $start_x)) / $dbu}] \
      [expr {($start_y + $share * ($pin_y - $start_y)) / $dbu}]]
    insert_buffer -load_pins [get_pins $inst_name/$pin_name] -buffer_cell $macro_buffer -location $location \
      -buffer_name sram_clock_buffer -net_name sram_clock
  }
  lappend hung [list $inst_name/$pin_name [$net getName] $distance]
}
puts "Hung [llength $hung] SRAM clock pins on the register tree"

# Delay the axil_clk tree at its root until it ends with the clk tree. The two
# clocks are timed together, and a shallow axil_clk tree would need hold buffers
# of about the difference on every crossing. The delay cells stand beside the
# tree's first cell.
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
set step 0.0
set added 0
while {$target - $latency > $step / 2 && $added < 12} {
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

# Free test_mode and scan_en, which the flow constraints hold at 0. In shift mode
# rst_n reaches every register through the reset bypass, within the same 12.5 ns
# bound, and the repair must see that path too. Held constant, scan_en also loses
# its buffer tree in repair, and its slew is judged in every mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each SRAM clock pin's latency at the slow corner against the registers
set mean [mean_register_latency clk]
set report [open $::env(REPORTS_DIR)/sram_clock_pins.rpt w]
puts $report [format "register_mean_ns %.3f" $mean]
foreach item $hung {
  lassign $item pin net distance
  puts $report [format "%s net %s %.1f um latency_ns %.3f" $pin $net $distance \
    [get_property [get_pins $pin] arrival_max_rise]]
}
close $report
