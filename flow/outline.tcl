# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Targets of the floorplan
set utilization 0.46
set aspect 1.6
set keepout_share [expr {1.0 / 6.0}]

# Margins between die and core, whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Solve the die width W from
#   utilization * ((W - 2mx)(W / aspect - 2my) - (keepout_share W - mx)(keepout_share W - my)) = total_area
# which is a quadratic a W^2 + b W + c = 0.
set a [expr {1.0 / $aspect - $keepout_share * $keepout_share}]
set b [expr {-2.0 * $margin_x / $aspect - 2.0 * $margin_y + $keepout_share * ($margin_x + $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $margin_x * $margin_y - $total_area / $utilization}]
set die_width_exact [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Snap the core to whole sites and rows
set core_sites [expr {round(($die_width_exact - 2 * $margin_x) / $site_width)}]
set core_rows [expr {round(($die_width_exact / $aspect - 2 * $margin_y) / $row_height)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Keep-out at the northeast corner, rounded outwards to the site and row grid
set keepout_side [expr {$keepout_share * $die_width}]
set keepout_x [expr {$margin_x + floor(($die_width - $keepout_side - $margin_x) / $site_width) * $site_width}]
set keepout_y [expr {$margin_y + floor(($die_height - $keepout_side - $margin_y) / $row_height) * $row_height}]
set keepout_core_area [expr {($margin_x + $core_width - $keepout_x) * ($margin_y + $core_height - $keepout_y)}]
set core_area [expr {$core_width * $core_height}]
set achieved [expr {$total_area / ($core_area - $keepout_core_area)}]

# Hand the outline to initialize_floorplan
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::keepout [format "%.3f %.3f %.3f %.3f" $keepout_x $keepout_y $die_width $die_height]

# Write the derivation for the documents
set lines [list \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "macro_count %d" $macro_count] \
  [format "total_area_um2 %.1f" $total_area] \
  [format "utilization_target %.3f" $utilization] \
  [format "aspect_target %.3f" $aspect] \
  [format "die_width_exact_um %.2f" $die_width_exact] \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "core_um %s" $::env(CORE_AREA)] \
  [format "core_size_um %.3f %.3f" $core_width $core_height] \
  [format "keepout_um %s" $::keepout] \
  [format "keepout_size_um %.3f %.3f" [expr {$die_width - $keepout_x}] [expr {$die_height - $keepout_y}]] \
  [format "keepout_target_um %.2f" $keepout_side] \
  [format "core_less_keepout_um2 %.1f" [expr {$core_area - $keepout_core_area}]] \
  [format "utilization_over_core_less_keepout %.4f" $achieved] \
  [format "utilization_over_core %.4f" [expr {$total_area / $core_area}]]]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [join $lines "\n"]
close $report
puts "Outline derivation"
foreach line $lines {
  puts "  $line"
}
