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

# Upper clock nets with any met1 or met2 wire besides their vias
proc low_clock_nets {} {
  set found {}
  foreach net [upper_clock_nets {clk axil_clk}] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set low 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {met1 met2}} {
          set low 1
        }
      }
    }
    if {$low} {
      lappend found $net
    }
  }
  return $found
}

# Stack every pin of the upper clock nets
set stacked 0
set nets [upper_clock_nets {clk axil_clk}]
foreach net $nets {
  incr stacked [stack_net $net 0]
}
puts "Stacked vias at $stacked pins of [llength $nets] upper clock nets"
