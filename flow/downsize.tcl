# Downsizing on global routes

# Make the margins and tables that the procs below read global, because the flow
# sources its hooks inside a proc
global setup_margin hold_margin slew_limit family_sizes watched_slacks downsized settled

set block [ord::get_db_block]

# Keep 0.15 ns of setup slack at ss for the detailed routes, and the flow's own
# hold margin at ff
set setup_margin 0.15
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Keep every net of a smaller cell under 0.35 ns of slew, 30% under the 0.5 ns
# limit, because the routed slew of a net came out up to 42% above its
# global-route figure
set slew_limit 0.35

# List the sizes of each cell family, smallest drive first, without barred cells
set family_sizes [dict create]
foreach lib_cell [get_lib_cells */sky130_fd_sc_hd__*] {
  set name [get_property $lib_cell name]
  if {![regexp {^(.+)_(\d+)$} $name -> family drive] || [get_property $lib_cell dont_use]} {
    continue
  }
  if {[dict exists $family_sizes $family] && [lsearch -index 1 [dict get $family_sizes $family] $name] >= 0} {
    continue
  }
  dict lappend family_sizes $family [list $drive $name]
}
dict for {family sizes} $family_sizes {
  dict set family_sizes $family [lsort -integer -index 0 $sizes]
}

proc smaller_cell {master_name} {
  if {![regexp {^(.+)_(\d+)$} $master_name -> family drive] || ![dict exists $::family_sizes $family]} {
    return ""
  }
  set smaller ""
  foreach size [dict get $::family_sizes $family] {
    lassign $size size_drive size_name
    if {$size_drive < $drive} {
      set smaller $size_name
    }
  }
  return $smaller
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc worst_output_slack {inst} {
  set slack 1e30
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
  }
  return $slack
}

proc worst_output_slew {inst} {
  set slew 0.0
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach pin [[$iterm getNet] getITerms] {
      set pin_slew [get_property [sta::db_to_sta_pin $pin] slew_max]
      if {[string is double -strict $pin_slew]} {
        set slew [expr {max($slew, $pin_slew)}]
      }
    }
  }
  return $slew
}

# Watch the pins whose paths a new size can move: the cell's outputs, the outputs
# of the cells it drives, and the drivers of its inputs. The timer carries the
# worst slew of all inputs to an output, so a slower edge from a smaller cell also
# slows paths that enter its load cells by another pin. Its input capacitance
# changes the driver's delay on every branch.
proc watched_pins {inst} {
  set pins {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        foreach output [signal_iterms [$load getInst]] {
          if {[$output isOutputSignal]} {
            lappend pins [sta::db_to_sta_pin $output]
          }
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [sta::db_to_sta_pin $driver]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Keep the setup and hold slack of each pin from when it was first watched
set watched_slacks [dict create]
proc first_slacks {pins} {
  lmap pin $pins {
    if {![dict exists $::watched_slacks $pin]} {
      dict set ::watched_slacks $pin [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    dict get $::watched_slacks $pin
  }
}

# Accept a new size if no watched pin falls under a margin, or under its first
# slack where that was under the margin already, and no net of the cell passes
# the slew limit
proc size_holds {inst pins slacks} {
  foreach pin $pins first $slacks {
    lassign $first first_setup first_hold
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $first_setup]
        && $setup < min($::setup_margin, $first_setup)} {
      return 0
    }
    if {[string is double -strict $hold] && [string is double -strict $first_hold]
        && $hold < min($::hold_margin, $first_hold)} {
      return 0
    }
  }
  return [expr {[worst_output_slew $inst] <= $::slew_limit}]
}

# Give a cell back its size from before this step, for good
set downsized [dict create]
set settled [dict create]
proc restore_size {inst} {
  if {[dict exists $::downsized $inst]} {
    replace_cell [sta::db_to_sta_inst $inst] [dict get $::downsized $inst]
    dict unset ::downsized $inst
  }
  dict set ::settled $inst 1
}

# Half the perimeter of the box round a net's pins, in um
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Find the cells that may change size. Clock tree cells, clock gates, port
# buffers, ties, spares, physical cells and dont_touch cells keep theirs. So do
# the cells on nets longer than 400 um, because the incremental route of such a
# net can take a detour through crowded gcells and then break the slew limit.
set long_net 400.0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$inst isDoNotTouch] || [string match spare* [$inst getName]] || [$master getType] ne "CORE"
      || [regexp {__(decap|fill|tap|diode|conb|sdlclkp|dlclkp)} $master_name]
      || [smaller_cell $master_name] eq ""} {
    continue
  }
  set keep 0
  set outputs 0
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [net_length $net] > $long_net} {
      set keep 1
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        set keep 1
      }
    }
  }
  if {!$keep && $outputs > 0} {
    lappend candidates $inst
  }
}
puts "Downsizing: [llength $candidates] cells have a smaller size"

estimate_parasitics -global_routing
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
set setup_floor [expr {min($setup_margin, $start_setup)}]
set hold_floor [expr {min($hold_margin, $start_hold)}]
report_design_area

# Step cells down one size at a time, from the most slack to the least. Each pass
# takes the cells whose outputs have the guard in hand over the margin, and then
# takes back every step that broke a margin until none does.
foreach guard {1.0 0.5 0.25 0.1} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changes {}
    foreach inst $candidates {
      if {[dict exists $settled $inst]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set smaller [smaller_cell $master_name]
      if {$smaller eq "" || [worst_output_slack $inst] < $setup_margin + $guard} {
        continue
      }
      set pins [watched_pins $inst]
      lappend changes [list $inst $master_name $smaller $pins [first_slacks $pins]]
    }
    foreach change $changes {
      lassign $change inst master_name smaller
      if {![dict exists $downsized $inst]} {
        dict set downsized $inst $master_name
      }
      replace_cell [sta::db_to_sta_inst $inst] $smaller
    }
    set taken_back 0
    while {[llength $changes] > 0} {
      set broken {}
      set kept {}
      foreach change $changes {
        lassign $change inst master_name smaller pins slacks
        if {[size_holds $inst $pins $slacks]} {
          lappend kept $change
        } else {
          lappend broken $change
        }
      }
      if {[llength $broken] == 0} {
        break
      }
      foreach change $broken {
        lassign $change inst master_name
        replace_cell [sta::db_to_sta_inst $inst] $master_name
        if {[dict get $downsized $inst] eq $master_name} {
          dict unset downsized $inst
        }
        dict set settled $inst 1
      }
      incr taken_back [llength $broken]
      set changes $kept
    }
    puts [format "Downsizing: guard %.2f ns, pass %d: %d cells a size smaller, %d taken back, setup %.3f ns, hold %.3f ns" \
      $guard $pass [llength $changes] $taken_back [sta::worst_slack -max] [sta::worst_slack -min]]
    if {[llength $changes] == 0} {
      break
    }
  }
}

# Take back the new sizes on and beside the paths that end under a floor. A path
# can lose slack through the slew of a side input two cells away, which the
# watched pins do not cover.
proc restore_beside_paths {delay floor} {
  set ends [find_timing_paths -path_delay $delay -slack_max [expr {$floor - 0.0005}] \
    -group_path_count 1000 -endpoint_path_count 1]
  set near {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      foreach iterm [signal_iterms [sta::sta_to_db_inst [get_cells -of_objects $pin]]] {
        foreach neighbour [[$iterm getNet] getITerms] {
          lappend near [$neighbour getInst]
          if {![$neighbour isOutputSignal]} {
            continue
          }
          foreach input [signal_iterms [$neighbour getInst]] {
            foreach driver [[$input getNet] getITerms] {
              if {[$driver isOutputSignal]} {
                lappend near [$driver getInst]
              }
            }
          }
        }
      }
    }
  }
  set restored 0
  foreach inst [lsort -unique $near] {
    if {[dict exists $::downsized $inst]} {
      restore_size $inst
      incr restored
    }
  }
  if {[llength $ends] > 0} {
    puts "Downsizing: [llength $ends] $delay paths under [format %.3f $floor] ns, $restored cells restored beside them"
  }
  return $restored
}

# List the pins that break a slew, capacitance or fanout limit
proc limit_violations {} {
  set limits_report $::env(REPORTS_DIR)/downsize_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
  set handle [open $limits_report]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} {
      lappend pins $pin_name
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 988 "Cannot read the limit report line: $line"
    }
  }
  return $pins
}

# Take back the new sizes on every net that breaks a limit
proc restore_on_limit_nets {} {
  set violations [limit_violations]
  set restored 0
  foreach pin_name $violations {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
      if {[dict exists $::downsized [$iterm getInst]]} {
        restore_size [$iterm getInst]
        incr restored
      }
    }
  }
  if {[llength $violations] > 0} {
    puts "Downsizing: [llength $violations] limit violations, $restored cells restored on their nets"
  }
  return $restored
}

# Take back the new sizes of cells whose nets passed the slew limit on new routes
proc restore_over_slew {} {
  set restored 0
  foreach inst [dict keys $::downsized] {
    if {[worst_output_slew $inst] > $::slew_limit} {
      restore_size $inst
      incr restored
    }
  }
  if {$restored > 0} {
    puts "Downsizing: $restored cells restored over [format %.2f $::slew_limit] ns of slew"
  }
  return $restored
}

proc restore_failures {setup_floor hold_floor} {
  set total 0
  for {set round 1} {$round <= 20} {incr round} {
    set restored [expr {[restore_beside_paths max $setup_floor] + [restore_beside_paths min $hold_floor]
      + [restore_on_limit_nets] + [restore_over_slew]}]
    if {$restored == 0} {
      break
    }
    incr total $restored
  }
  return $total
}
restore_failures $setup_floor $hold_floor

# Put every cell back and set the sizes that stood again inside an incremental
# route, so that only the nets of changed cells are routed again
set new_sizes [dict create]
dict for {inst master_name} $downsized {
  dict set new_sizes $inst [[$inst getMaster] getName]
  replace_cell [sta::db_to_sta_inst $inst] $master_name
}
global_route -start_incremental
dict for {inst master_name} $new_sizes {
  replace_cell [sta::db_to_sta_inst $inst] $master_name
}

# Legalize and route the changed nets again. A few nets take a detour on their
# new routes, so the checks run once more on these routes, and each round that
# restores a cell is placed and routed again.
set restored 1
for {set round 1} {$round <= 5 && $restored > 0} {incr round} {
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  set restored [restore_failures $setup_floor $hold_floor]
}
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_design_area

# Warn of limits that the new routes still break where every cell is back at its
# own size, which only the routed checks can settle
set violations [llength [limit_violations]]
if {$violations > 0} {
  utl::warn FLW 989 "$violations pins break a limit on the new global routes."
}

# Record the changes by cell
set changes [dict create]
dict for {inst master_name} $downsized {
  dict incr changes "$master_name [[$inst getMaster] getName]"
}
set report [open $::env(REPORTS_DIR)/downsize.rpt w]
puts $report [format "cells %d setup_ns %.3f %.3f hold_ns %.3f %.3f limit_violations %d" [dict size $downsized] \
  $start_setup [sta::worst_slack -max] $start_hold [sta::worst_slack -min] $violations]
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $changes] {
  puts $report "$change $count"
}
close $report
puts [format "Downsized %d cells: setup %.3f ns (%.3f before), hold %.3f ns (%.3f before)" \
  [dict size $downsized] [sta::worst_slack -max] $start_setup [sta::worst_slack -min] $start_hold]
