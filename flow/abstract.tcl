# Pin order and pin antenna figures

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the router's own abstract, from which the cover abstract takes the pin antenna
# figures alone
write_abstract_lef -bloat_occupied_layers $::env(ANTENNA_LEF)

# List the signal pins edge by edge, west and east from south to north, south
# from west to east
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set distances [list west [$box xMin] east [expr {[$die xMax] - [$box xMax]}] \
    south [$box yMin] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
}
set pins [lsort -command {apply {{a b} {
  set order {west 0 south 1 east 2 north 3}
  set edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  if {$edge != 0} {
    return $edge
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}}} $pins]

set handle [open $::env(PIN_FILE) w]
puts $handle "# edge  name  direction  layer  x_um  y_um"
foreach pin $pins {
  lassign $pin edge along name direction layer x y
  puts $handle [format "%s  %s  %s  %s  %.3f  %.3f" $edge $name $direction $layer $x $y]
}
close $handle
puts "Wrote [llength $pins] pins to $::env(PIN_FILE)"
