# Rows and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  utl::error FLW 921 "No keep-out blockage found."
}

# Keep rows this far from macros and the keep-out, so that the router reaches
# the pins on every side and the rows beside a macro stay wide enough for taps
set halo_x 5.52
set halo_y 5.44
set stop_x [expr {[$keepout xMin] - round($halo_x * $dbu)}]
set stop_y [expr {[$keepout yMin] - round($halo_y * $dbu)}]

# Shorten the rows that run into the keep-out
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $stop_y || [$box xMax] <= $stop_x} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {($stop_x - [$box xMin]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
  incr shortened
}
puts "Shortened $shortened rows at the keep-out"

# Cut rows around the macros and place the taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y
