# Frozen outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die, core and keep-out as frozen at RTL freeze, from 46% utilization of the
# synthesized area then over the core less the keep-out. The plan derives them.
set die_width 3399.400
set die_height 2124.320
set margin_x 4.600
set margin_y 5.440
set keepout_width 566.720
set keepout_height 568.480

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set total_area [expr {$cell_area + $macro_area}]

# Hand the outline to initialize_floorplan
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set keepout_x [expr {$die_width - $keepout_width}]
set keepout_y [expr {$die_height - $keepout_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::keepout [format "%.3f %.3f %.3f %.3f" $keepout_x $keepout_y $die_width $die_height]

# Report the utilization that this netlist gives on the frozen outline
set core_area [expr {$core_width * $core_height}]
set keepout_core_area [expr {($margin_x + $core_width - $keepout_x) * ($margin_y + $core_height - $keepout_y)}]
set lines [list \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "macro_count %d" $macro_count] \
  [format "total_area_um2 %.1f" $total_area] \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]] \
  [format "core_um %s" $::env(CORE_AREA)] \
  [format "keepout_um %s" $::keepout] \
  [format "core_less_keepout_um2 %.1f" [expr {$core_area - $keepout_core_area}]] \
  [format "utilization_over_core_less_keepout %.4f" [expr {$total_area / ($core_area - $keepout_core_area)}]] \
  [format "utilization_over_core %.4f" [expr {$total_area / $core_area}]]]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [join $lines "\n"]
close $report
puts "Outline"
foreach line $lines {
  puts "  $line"
}
