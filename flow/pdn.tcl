# Power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set strap_width 1.6

# Supply nets
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Find the horizontal met4 supply bars of every macro
set bars {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net_name {vccd1 vssd1} {
    foreach shape [[$inst findITerm $net_name] getGeometries] {
      lassign $shape layer bar
      if {[$layer getName] ne "met4" || [$bar dx] < [$bar dy]} {
        continue
      }
      set centre [expr {double([$bar yMin] + [$bar yMax]) / 2 / $dbu}]
      dict set bars [format "%.3f" $centre] $net_name
    }
  }
}
if {[dict size $bars] == 0} {
  utl::error FLW 941 "No macro has a horizontal met4 supply bar."
}

# Bars of two nets must leave room for a strap each
set previous ""
foreach centre [lsort -real [dict keys $bars]] {
  if {$previous ne "" && $centre - $previous < 2 * $strap_width + 0.1} {
    utl::error FLW 942 "Supply bars at $previous and $centre um are too close for a strap each."
  }
  set previous $centre
}

# Leave the bar straps room in the pattern of regular met5 straps
set clearance 3.4
set busy {}
foreach centre [lsort -real [dict keys $bars]] {
  set low [expr {$centre - $strap_width / 2 - $clearance}]
  set high [expr {$centre + $strap_width / 2 + $clearance}]
  if {[llength $busy] > 0 && $low <= [lindex $busy end 1]} {
    lset busy end 1 $high
  } else {
    lappend busy [list $low $high]
  }
}
set free {}
set start $core_y0
foreach band $busy {
  lappend free [list $start [lindex $band 0]]
  set start [lindex $band 1]
}
lappend free [list $start $core_y1]

# Place the met4 straps midway between reserved tracks, which are every fourth
# met4 track from the first one in the core
set grid [$block findTrackGrid [$tech findLayer met4]]
set tracks [$grid getGridX]
set track_step [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
foreach first_track $tracks {
  if {$first_track >= [$core xMin]} {
    break
  }
}
set reserved_step [expr {4 * $track_step}]
set met4_offset [expr {double($first_track) / $dbu - $core_x0 + $reserved_step / 2}]
set met4_spacing [expr {2 * $reserved_step - $strap_width}]
set met4_pitch [expr {7 * $reserved_step}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $met4_spacing \
  -pitch $met4_pitch -offset $met4_offset

# Lay a met5 strap along every bar, across the whole row of macros. Turned macros
# have their bars parallel to met5, so no regular pitch lands on them. The straps
# belong to the core grid because straps in a macro grid end at its halo, short
# of the core's met4 straps, and the grid generator kept only one of each pair of
# neighbouring vccd1 and vssd1 straps there.
foreach centre [lsort -real [dict keys $bars]] {
  add_pdn_stripe -grid core -layer met5 -width $strap_width -nets [dict get $bars $centre] \
    -offset [expr {$centre - $core_y0}] -pitch [expr {$core_y1 - $core_y0}] -number_of_straps 1 \
    -extend_to_boundary
}

# Regular met5 straps between the bar straps, over the macros too
set met5_pitch 27.2
foreach band $free {
  lassign $band low high
  set count [expr {int(floor(($high - $low - $strap_width - $met5_pitch / 2) / $met5_pitch)) + 1}]
  if {$count < 1} {
    continue
  }
  add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
    -offset [expr {$low - $core_y0 + $strap_width / 2}] -number_of_straps $count -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids: vias from the bar straps down to each macro's bars
define_pdn_grid -macro -name macros -default -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
