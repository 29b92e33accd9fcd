# Reserved met4 tracks

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer met4]
set core [$block getCoreArea]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]

# Find what the tracks may not cross: macros and the keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}

# Obstruct every fourth met4 track from the first one in the core, one wire wide,
# over the die height less the macros and the keep-out
set tracks [$block findTrackGrid $layer]
set reserved 0
set pieces 0
set index 0
foreach x [$tracks getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} {
    continue
  }
  if {$index % 4 == 0} {
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set cuts {}
    foreach box $blocked {
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        lappend cuts [list [$box yMin] [$box yMax]]
      }
    }
    set y [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $y} {
        odb::dbObstruction_create $block $layer $x0 $y $x1 $low
        incr pieces
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
      odb::dbObstruction_create $block $layer $x0 $y $x1 [$die yMax]
      incr pieces
    }
    incr reserved
  }
  incr index
}
puts "Reserved $reserved met4 tracks with $pieces obstructions"
