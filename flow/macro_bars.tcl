# Macro supply bars

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met4 [$tech findLayer met4]

# Keep a widened bar narrower than the 3 um at which met4 needs wide spacing, and
# keep that wide spacing from the macro's obstructions, which the router takes at
# their drawn width
set spacing [expr {round(0.4 * $dbu)}]
set widest [expr {round(3.0 * $dbu) - 10}]
set tile_cuts 4

# Return the via4 arrays of a net that stand on a bar
proc bar_vias {net bar} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[[[$box getBlockVia] getBottomLayer] getName] ne "met4"} {
        continue
      }
      if {[$box xMin] >= [$bar xMin] && [$box xMax] <= [$bar xMax] \
          && [$box yMin] < [$bar yMax] && [$box yMax] > [$bar yMin]} {
        lappend found [list $swire $box]
      }
    }
  }
  return $found
}

# Return a one-row via of some cuts, made like a via of the grid
proc tile_via {template columns} {
  set block [ord::get_db_block]
  set name "bar_via4_$columns"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$template getViaParams]
  $params setNumCutRows 1
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set tiles 0
set widened 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # Collect the macro's met4 shapes: its obstructions and the pins of both nets
  set transform [$inst getTransform]
  set shapes {}
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] eq $met4} {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes $rect
    }
  }
  set bars {}
  foreach net_name {vccd1 vssd1} {
    foreach shape [[$inst findITerm $net_name] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "met4"} {
        lappend shapes $rect
        if {[$rect dx] > [$rect dy]} {
          lappend bars [list $net_name $rect]
        }
      }
    }
  }

  foreach bar $bars {
    lassign $bar net_name rect
    set net [$block findNet $net_name]
    set vias [bar_vias $net $rect]
    if {[llength $vias] == 0} {
      continue
    }

    # Split the strap's via array into tiles of a few cuts. The drop analysis takes
    # an array as one via at its centre, where the widened bar would meet the strap
    # alone.
    foreach entry $vias {
      lassign $entry swire box
      set template [$box getBlockVia]
      set params [$template getViaParams]
      if {[$params getNumCutRows] != 1} {
        utl::error FLW 952 "The via array on the $net_name bar of [$inst getName] has [$params getNumCutRows] rows."
      }
      set columns [$params getNumCutCols]
      set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
      lassign [$box getViaXY] x y
      set first [expr {$x - ($columns - 1) * $pitch / 2.0}]
      odb::dbSBox_destroy $box
      for {set start 0} {$start < $columns} {incr start $tile_cuts} {
        set count [expr {min($tile_cuts, $columns - $start)}]
        set tile_x [expr {round($first + ($start + ($count - 1) / 2.0) * $pitch)}]
        odb::dbSBox_create $swire [tile_via $template $count] $tile_x $y STRIPE
        incr tiles
      }
    }

    # Widen the bar on met4 up to the macro's nearest shapes above and below it
    set low [expr {[$rect yMin] - $widest}]
    set high [expr {[$rect yMax] + $widest}]
    foreach shape $shapes {
      if {[$shape xMax] <= [$rect xMin] || [$shape xMin] >= [$rect xMax]} {
        continue
      }
      if {[$shape yMax] <= [$rect yMin]} {
        set low [expr {max($low, [$shape yMax] + $spacing)}]
      } elseif {[$shape yMin] >= [$rect yMax]} {
        set high [expr {min($high, [$shape yMin] - $spacing)}]
      }
    }
    set extra [expr {$widest - [$rect dy]}]
    set below [expr {min([$rect yMin] - $low, $extra)}]
    set above [expr {min($high - [$rect yMax], $extra - $below)}]
    odb::dbSBox_create $swire $met4 [$rect xMin] [expr {[$rect yMin] - $below}] \
      [$rect xMax] [expr {[$rect yMax] + $above}] STRIPE
    incr widened
  }
}
if {$widened == 0} {
  utl::error FLW 953 "No macro bar carries a via array."
}
puts "Macro bars: $tiles via tiles, $widened strapped bars widened"
