# Supply pins and grid check

set block [ord::get_db_block]
set met5 [[[ord::get_db] getTech] findLayer met5]
set pin_length 3.4

# Replace the grid's pins with pins at both ends of every met5 strap, where the
# chip's grid feeds the block
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set length [expr {round($pin_length * [$block getDbUnitsPerMicron])}]
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5 || [$box getDX] < [$box getDY]} {
        continue
      }
      foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $length}] \
                            [expr {[$box xMax] - $length}] [$box xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$box yMin] $x1 [$box yMax]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "Placed $pins supply pins on $net_name"
}

# Fail on any part of a supply net that the grid does not reach
foreach net_name {vccd1 vssd1} {
  check_power_grid -net $net_name -floorplanning
}
