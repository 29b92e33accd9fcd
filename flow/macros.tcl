# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the keep-out, the one hard placement blockage
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  utl::error FLW 911 "No keep-out blockage found."
}

# Find the macros by instance name
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_capture[./]u_ram([01])[./]u_macro$} $name -> index]} {
    dict set memories C$index $inst
  } elseif {[regexp {^u_window[./]u_bank([0-7])[./]u_macro$} $name -> index]} {
    dict set memories B$index $inst
  } else {
    utl::error FLW 912 "Macro $name has no place in the floorplan."
  }
}
if {[dict size $memories] != 10} {
  utl::error FLW 913 "Found [dict size $memories] of the 10 macros."
}

# Size of a turned macro
set master [[dict get $memories B0] getMaster]
set turned_width [expr {double([$master getHeight]) / $dbu}]
set turned_height [expr {double([$master getWidth]) / $dbu}]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set keepout_x0 [expr {double([$keepout xMin]) / $dbu}]

# Rows: macro top edges sit 0.8 um above a multiple of 6.9 um, which the router needs
set north_margin 50.0
set middle_channel 400.0
proc snap_top {limit} {
  return [expr {floor(($limit - 0.8) / 6.9) * 6.9 + 0.8}]
}
set north_top [snap_top [expr {$core_y1 - $north_margin}]]
set north_bottom [expr {$north_top - $turned_height}]
set south_top [snap_top [expr {$north_bottom - $middle_channel}]]
set south_bottom [expr {$south_top - $turned_height}]

# Columns: the capture column and four bank columns fill the width west of
# the keep-out, with five equal channels and a double one in front of the banks
set span [expr {$keepout_x0 - $core_x0}]
set channel [expr {($span - 5 * $turned_width) / 7.0}]
if {$channel < 80.0} {
  utl::error FLW 914 [format "Macro channels of %.1f um are under 80 um." $channel]
}
set capture_x [expr {$core_x0 + $channel}]
set bank_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend bank_x [expr {$capture_x + $turned_width + 2 * $channel + $column * ($turned_width + $channel)}]
}

# Put the west face between reserved met4 tracks, 1.38 um east of one
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer met4]]
set tracks [$grid getGridX]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach first_track $tracks {
  if {$first_track >= [$core xMin]} {
    break
  }
}
set reserved_step [expr {4 * $track_step}]
proc snap_column {x first_track reserved_step dbu} {
  set offset [expr {round(1.38 * $dbu)}]
  set x_dbu [expr {round($x * $dbu)}]
  set steps [expr {round(double($x_dbu - $first_track - $offset) / $reserved_step)}]
  return [expr {$first_track + $offset + $steps * $reserved_step}]
}

# Pick the turned orientation that puts port 0 and its control pins on the asked sides
proc orient_for {inst data_side control_side} {
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set data [[$inst findITerm {dout0[0]}] getBBox]
    set control [[$inst findITerm {addr0[8]}] getBBox]
    set data_east [expr {[$data xMin] > $centre_x}]
    set control_north [expr {[$control yMin] > $centre_y}]
    if {$data_east == ($data_side eq "east") && $control_north == ($control_side eq "north")} {
      return $orient
    }
  }
  utl::error FLW 915 "No orientation of [$inst getName] has port 0 $data_side and its control $control_side."
}

# Faces by column: port 1 in the outer and middle channels, port 0 in the others
set port0_side {east west east west}
set placements {}
lappend placements C0 $capture_x $south_bottom east north
lappend placements C1 $capture_x $north_bottom east south
for {set column 0} {$column < 4} {incr column} {
  lappend placements B$column [lindex $bank_x $column] $south_bottom [lindex $port0_side $column] north
  lappend placements B[expr {$column + 4}] [lindex $bank_x $column] $north_bottom [lindex $port0_side $column] south
}

set report [open $::env(REPORTS_DIR)/macros.rpt w]
foreach {label x y data_side control_side} $placements {
  set inst [dict get $memories $label]
  set orient [orient_for $inst $data_side $control_side]
  set x_dbu [snap_column $x $first_track $reserved_step $dbu]
  set y_dbu [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set line [format "%s %s %s %.3f %.3f %.3f %.3f" $label [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  puts "Macro $line"
  puts $report $line
}
puts $report [format "channel_um %.2f" $channel]
close $report

# Keep the placer 40 um off every macro with a soft blockage. With 10 um or none
# the channels filled with logic and global routing overflowed at their mouths.
set clearance [expr {round(40.0 * $dbu)}]
foreach label [dict keys $memories] {
  set box [[dict get $memories $label] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $clearance, [$core xMin])}] [expr {max([$box yMin] - $clearance, [$core yMin])}] \
    [expr {min([$box xMax] + $clearance, [$core xMax])}] [expr {min([$box yMax] + $clearance, [$core yMax])}]]
  $blockage setSoft
}
puts "Placed soft blockages 40 um around [dict size $memories] macros"
