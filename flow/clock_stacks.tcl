# Straight via stacks at upper clock pins

# Before routing, give every pin of a clock net above the last buffer level a via
# stack from the pin straight up to met3, at a point on a met2 track and on a
# moved met3 track inside the pin. The stacks are fixed wire, which the router
# joins on met3 and met4 as it stands. A stack left as routed wire was taken up
# where the router counted a violation at it or wanted its place for another
# net, and the router then entered the pin at a point of its own with a met2 jog
# to another met3 track.

set tech [[ord::get_db] getTech]
set ::stub_layers [list [$tech findLayer li1] [$tech findLayer met1]]
set ::stub_vias [list [$tech findVia L1M1_PR] [$tech findVia M1M2_PR] [$tech findVia M2M3_PR]]

# Tell whether a box lies wholly inside the union of some boxes
proc covered {boxes x0 y0 x1 y1} {
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  set clipped {}
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set left [expr {max($box_x0, $x0)}]
    set bottom [expr {max($box_y0, $y0)}]
    set right [expr {min($box_x1, $x1)}]
    set top [expr {min($box_y1, $y1)}]
    if {$left < $right && $bottom < $top} {
      lappend clipped [list $left $bottom $right $top]
      lappend xs $left $right
      lappend ys $bottom $top
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set inside 0
      foreach box $clipped {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# Access points of a pin at x = 0.23 + 0.46 i and y = 0.51 + 0.68 j um, nearest its
# centre first. A pin with met1 takes a via whose cut lies inside that met1. A
# contact there would overlap the cell's own contact off its centre, a cut short
# (CLK of sdlclkp_4), or close a loop through the pin's li1 and met1 (A of
# clkinv_16). A pin of li1 alone takes a contact inside its li1.
proc stack_points {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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

  set shapes {li1 {} met1 {}}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      if {$layer in {li1 met1}} {
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        dict lappend shapes $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set layer [expr {[llength [dict get $shapes met1]] > 0 ? "met1" : "li1"}]
  set boxes [dict get $shapes $layer]
  set half [expr {round(($layer eq "met1" ? 0.075 : 0.085) * $dbu)}]

  set points {}
  foreach rect $boxes {
    lassign $rect x0 y0 x1 y1
    set first_x [expr {int(floor(double($x0 - $half - $x_offset) / $x_step)) + 1}]
    set first_y [expr {int(floor(double($y0 - $half - $y_offset) / $y_step)) + 1}]
    for {set j $first_y} {$y_offset + $y_step * $j - $half < $y1} {incr j} {
      set y [expr {$y_offset + $y_step * $j}]
      for {set i $first_x} {$x_offset + $x_step * $i - $half < $x1} {incr i} {
        set x [expr {$x_offset + $x_step * $i}]
        if {[covered $boxes [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} {
          dict set points "$x $y" [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $layer $x $y]
        }
      }
    }
  }
  return [lsort -integer -index 0 [dict values $points]]
}

# Replace a net's wire by a fixed stack at each pin, taking the access point of
# rank choice where a pin has several. Return the pins stacked and those left.
proc stack_net {net choice} {
  lassign $::stub_layers li1 met1
  lassign $::stub_vias contact via1 via2
  set stacks {}
  set missing 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set points [stack_points $iterm]
    if {[llength $points] == 0} {
      incr missing
      continue
    }
    lappend stacks [lindex $points [expr {$choice % [llength $points]}]]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $stacks] == 0} {
    return [list 0 $missing]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach stack $stacks {
    lassign $stack distance layer x y
    if {$layer eq "li1"} {
      $encoder newPath $li1 FIXED
      $encoder addPoint $x $y
      $encoder addTechVia $contact
    } else {
      $encoder newPath $met1 FIXED
      $encoder addPoint $x $y
    }
    $encoder addTechVia $via1
    $encoder addTechVia $via2
  }
  $encoder end
  return [list [llength $stacks] $missing]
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

# Stack every pin of the upper clock nets
set stacked 0
set missing 0
set nets [upper_clock_nets {clk axil_clk}]
foreach net $nets {
  lassign [stack_net $net 0] done left
  incr stacked $done
  incr missing $left
}
puts "Stacked vias at $stacked pins of [llength $nets] upper clock nets, $missing pins without an access point"
