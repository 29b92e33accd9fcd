# Straight via stacks at upper clock pins

# The router may enter a pin off the met2 tracks, or step to another met3 track
# where the one over the pin is taken, and either way leaves a piece of met1 or
# met2 on the net. Before routing, give every pin of a clock net above the last
# buffer level a via stack from the pin straight up to met3, at a point on a met2
# track and on a moved met3 track inside the pin. The router keeps such wires
# where it can and joins them on met3 and met4.

set tech [[ord::get_db] getTech]
set ::stub_layers [list [$tech findLayer li1] [$tech findLayer met1]]
set ::stub_vias [list [$tech findVia L1M1_PR] [$tech findVia M1M2_PR] [$tech findVia M2M3_PR]]

# Access points of a pin, nearest its centre first: a contact on li1 or a via on
# met1 that fits inside the pin's shape, at x = 0.23 + 0.46 i and y = 0.51 + 0.68 j um
proc stack_points {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half_contact [expr {round(0.085 * $dbu)}]
  set half_cut [expr {round(0.075 * $dbu)}]
  set x_step [expr {round(0.46 * $dbu)}]
  set x_offset [expr {round(0.23 * $dbu)}]
  set y_step [expr {round(0.68 * $dbu)}]
  set y_offset [expr {round(0.51 * $dbu)}]
  set inst [$iterm getInst]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  lassign [$inst getOrigin] origin_x origin_y
  $transform setOffset [odb::Point $origin_x $origin_y]
  set box [$iterm getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set points {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      if {$layer ni {li1 met1}} {
        continue
      }
      set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $rect
      set margin [expr {$layer eq "li1" ? $half_contact : $half_cut}]
      set first_y [expr {int(ceil(double([$rect yMin] + $margin - $y_offset) / $y_step))}]
      set first_x [expr {int(ceil(double([$rect xMin] + $margin - $x_offset) / $x_step))}]
      for {set j $first_y} {$y_offset + $y_step * $j + $margin <= [$rect yMax]} {incr j} {
        set y [expr {$y_offset + $y_step * $j}]
        for {set i $first_x} {$x_offset + $x_step * $i + $margin <= [$rect xMax]} {incr i} {
          set x [expr {$x_offset + $x_step * $i}]
          lappend points [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $layer $x $y]
        }
      }
    }
  }
  return [lsort -integer -index 0 $points]
}

# Replace a net's wire by a stack at each pin, taking the access point of rank
# choice where a pin has several. With fixed_outputs the stack at the driver is
# fixed, so that the router must join it as it stands.
proc stack_net {net choice {fixed_outputs 0}} {
  lassign $::stub_layers li1 met1
  lassign $::stub_vias contact via1 via2
  set stacks {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set points [stack_points $iterm]
    if {[llength $points] > 0} {
      set type [expr {$fixed_outputs && [$iterm isOutputSignal] ? "FIXED" : "ROUTED"}]
      lappend stacks [concat [lindex $points [expr {$choice % [llength $points]}]] $type]
    }
  }
  if {[llength $stacks] == 0} {
    return 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach stack $stacks {
    lassign $stack distance layer x y type
    if {$layer eq "li1"} {
      $encoder newPath $li1 $type
      $encoder addPoint $x $y
      $encoder addTechVia $contact
    } else {
      $encoder newPath $met1 $type
      $encoder addPoint $x $y
    }
    $encoder addTechVia $via1
    $encoder addTechVia $via2
  }
  $encoder end
  return [llength $stacks]
}

# Boxes of a net's wire on the given layers, vias left out
proc wire_boxes {net layers} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $layers} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Upper clock nets with any met1 or met2 wire besides their vias
proc low_clock_nets {} {
  set found {}
  foreach net [upper_clock_nets {clk axil_clk}] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [wire_boxes $net {met1 met2}]] > 0} {
      lappend found $net
    }
  }
  return $found
}

# Upper clock nets other than the given ones whose met3 wire passes over one of
# their pins, where it takes the track that a stack there needs
proc crossing_clock_nets {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round(0.5 * $dbu)}]
  set boxes {}
  set own {}
  foreach net $nets {
    dict set own [$net getId] 1
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set found {}
  foreach net [upper_clock_nets {clk axil_clk}] {
    if {[dict exists $own [$net getId]] || [$net getWire] eq "NULL"} {
      continue
    }
    set crossing 0
    foreach wire [wire_boxes $net met3] {
      lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$wire_x0 < $x1 && $wire_x1 > $x0 && $wire_y0 < $y1 && $wire_y1 > $y0} {
          set crossing 1
        }
      }
    }
    if {$crossing} {
      lappend found $net
    }
  }
  return $found
}

# Cells whose pin on a net lies nearest that net's met1 or met2 wire
proc cells_at_low_wire {net} {
  set cells {}
  foreach wire [wire_boxes $net {met1 met2}] {
    lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
    set best ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set distance [expr {max([$box xMin] - $wire_x1, $wire_x0 - [$box xMax], 0) + \
        max([$box yMin] - $wire_y1, $wire_y0 - [$box yMax], 0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$iterm getInst]]
      }
    }
    if {$best ne ""} {
      dict set cells [[lindex $best 1] getName] [lindex $best 1]
    }
  }
  return [dict values $cells]
}

# Move a fixed cell to the nearest place in another R0 row that holds nothing but
# decap cells, two sites clear of its neighbours, take the decap cells out there,
# and take the wires off every net on the cell so that they are routed again
proc move_to_free_row {inst} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_y [[$block getCoreArea] yMin]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set row [expr {($y - $core_y) / $row_height}]
  foreach step {2 -2 4 -4 6 -6 8 -8 10 -10 12 -12 14 -14 16 -16} {
    set row_y [expr {$core_y + ($row + $step) * $row_height}]
    foreach shift {0 4 -4 8 -8 12 -12 16 -16 24 -24 32 -32 40 -40} {
      set left [expr {$x + $shift * $site_width}]
      set right [expr {$left + $width}]
      set x0 [expr {$left - 2 * $site_width}]
      set x1 [expr {$right + 2 * $site_width}]
      set inside 0
      foreach row_object [$block getRows] {
        set box [$row_object getBBox]
        if {[$box yMin] == $row_y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      set decaps {}
      set clear 1
      foreach other [$block getInsts] {
        set box [$other getBBox]
        if {$other eq $inst || [$box xMin] >= $x1 || [$box xMax] <= $x0 || \
          [$box yMin] >= $row_y + $row_height || [$box yMax] <= $row_y} {
          continue
        }
        if {[string match *decap* [[$other getMaster] getName]] && [$other getPlacementStatus] ne "FIXED"} {
          lappend decaps $other
        } else {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      foreach decap $decaps {
        odb::dbInst_destroy $decap
      }
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation $left $row_y
      $inst setPlacementStatus $status
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      return 1
    }
  }
  return 0
}

# Stack every pin of the upper clock nets
set stacked 0
set nets [upper_clock_nets {clk axil_clk}]
foreach net $nets {
  incr stacked [stack_net $net 0]
}
puts "Stacked vias at $stacked pins of [llength $nets] upper clock nets"
