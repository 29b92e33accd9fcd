# Upper clock cells on the moved met3 tracks

source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]

# Find every cell with a pin on a clock net above the last buffer level
set cells {}
foreach net [upper_clock_nets {clk axil_clk}] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set cells [$inst getName] $inst
    }
  }
}

# Index the rows and the fixed cells, row by row
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Move each cell into the nearest R0 row with room, two sites clear of the cells
# fixed before it, and fix it there. Only in R0 rows do the met1 tracks through
# the clock pins meet the moved met3 tracks, so that the router can stack its
# vias straight up from the pin.
set gap [expr {2 * $site_width}]
set moved 0
foreach inst [dict values $cells] {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set row [expr {($y - $core_y) / $row_height}]
  set place ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate_row [expr {$row + $step}]
    if {$candidate_row % 2 != 0} {
      continue
    }
    set row_y [expr {$core_y + $candidate_row * $row_height}]
    foreach shift {0 4 -4 8 -8 12 -12 16 -16 24 -24 32 -32} {
      set left [expr {$x + $shift * $site_width}]
      set right [expr {$left + $width}]
      set inside 0
      if {[dict exists $segments $row_y]} {
        foreach segment [dict get $segments $row_y] {
          lassign $segment low high
          if {$left >= $low + $gap && $right <= $high - $gap} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        continue
      }
      set clear 1
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          lassign $span low high
          if {$left < $high + $gap && $right + $gap > $low} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        set place [list $left $row_y]
        break
      }
    }
    if {$place ne ""} {
      break
    }
  }
  if {$place eq ""} {
    utl::error FLW 985 "No room in an R0 row near [$inst getName] for an upper clock cell."
  }
  lassign $place left row_y
  if {$left != $x || $row_y != $y || [$inst getOrient] ne "R0"} {
    incr moved
  }
  $inst setOrient R0
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
}
puts "Fixed [dict size $cells] upper clock cells in R0 rows, $moved of them moved"
