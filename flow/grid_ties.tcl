# Met4 ties

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set grid_width [expr {round(1.6 * $dbu)}]
set halo_x [expr {round(5.52 * $dbu)}]
set halo_y [expr {round(5.44 * $dbu)}]

set tracks [[$block findTrackGrid $met4] getGridX]
set reserved_step [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set width $grid_width

# Place ties in free strap places of each period, counted in reserved-track steps
# east of each grid strap, one for each net. With the macro port clock gates a
# second vccd1 tie lowered the drop by about 1 mV and took 6% of the met4 capacity.
set shifts [dict create vccd1 {2} vssd1 {6}]

# Find where a tie may not go: the macros and the keep-out, with the rows' halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set blocked $macros
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}
set core [$block getCoreArea]

# Keep the ties to the rows of macros, whose channels carry the macros' current.
# The channel between the rows and the margins hold the clock trunk and the long
# vertical signals, and ties there lowered the drop by less than 0.1 mV.
set rows {}
foreach box [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macros] {
  if {[llength $rows] > 0 && [$box yMin] <= [lindex $rows end 1]} {
    lset rows end 1 [expr {max([lindex $rows end 1], [$box yMax])}]
  } else {
    lappend rows [list [$box yMin] [$box yMax]]
  }
}

# Return the pieces of a stretch from low to high that keep clear of the blocked areas
proc clear_pieces {x0 x1 low high blocked halo_x halo_y} {
  set pieces [list [list $low $high]]
  foreach box $blocked {
    if {$x1 <= [$box xMin] - $halo_x || $x0 >= [$box xMax] + $halo_x} {
      continue
    }
    set start [expr {[$box yMin] - $halo_y}]
    set end [expr {[$box yMax] + $halo_y}]
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_low < $start} {
        lappend kept [list $piece_low [expr {min($piece_high, $start)}]]
      }
      if {$piece_high > $end} {
        lappend kept [list [expr {max($piece_low, $end)}] $piece_high]
      }
    }
    set pieces $kept
  }
  return $pieces
}

set ties 0
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]

  # Sort the net's grid shapes: vertical met4 straps, met5 straps, and the vias
  # between them by the strap they stand on
  set straps {}
  set met5_straps {}
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "met4" && [$box getDX] == $grid_width} {
          lassign [$box getViaXY] x y
          dict lappend vias $x [list $via $y]
        }
      } elseif {[$box getTechLayer] eq $met4 && [$box getDX] == $grid_width && [$box getDY] > [$box getDX]} {
        lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $met5} {
        lappend met5_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach strap $straps {
    lassign $strap swire x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {![dict exists $vias $x]} {
      continue
    }

    # Copy it to each free place, cut back where it would come near a macro or the
    # keep-out, with a via at each crossing of the net's met5 straps. Ties join met4
    # to met5 alone and leave met2 and met3 to the signals.
    foreach steps [dict get $shifts $net_name] {
      set tie_x [expr {$x + $steps * $reserved_step}]
      set tie_x0 [expr {$tie_x - $width / 2}]
      set tie_x1 [expr {$tie_x + $width / 2}]
      if {$tie_x1 >= [$core xMax]} {
        continue
      }
      set pieces {}
      foreach piece [clear_pieces $tie_x0 $tie_x1 $y0 $y1 $blocked $halo_x $halo_y] {
        foreach row $rows {
          set start [expr {max([lindex $piece 0], [lindex $row 0])}]
          set end [expr {min([lindex $piece 1], [lindex $row 1])}]
          if {$end > $start} {
            lappend pieces [list $start $end]
          }
        }
      }
      foreach piece $pieces {
        lassign $piece start end
        set crossings {}
        foreach entry [dict get $vias $x] {
          lassign $entry via y
          if {$y - $grid_width / 2 < $start || $y + $grid_width / 2 > $end} {
            continue
          }
          foreach met5_strap $met5_straps {
            lassign $met5_strap m0 n0 m1 n1
            if {$m0 <= $tie_x0 && $m1 >= $tie_x1 && $n0 <= $y && $n1 >= $y} {
              lappend crossings [list $via $tie_x $y]
              break
            }
          }
        }
        if {[llength $crossings] == 0} {
          continue
        }
        odb::dbSBox_create $swire $met4 $tie_x0 $start $tie_x1 $end STRIPE
        foreach crossing $crossings {
          odb::dbSBox_create $swire {*}$crossing STRIPE
        }
        incr ties
      }
    }
  }
}
if {$ties == 0} {
  utl::error FLW 954 "No met4 tie was placed."
}
puts "Grid ties: $ties placed"
