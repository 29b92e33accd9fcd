# Keep-out and pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Block the keep-out for cells and for every metal
lassign [lmap value $::keepout {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer_name {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}
puts "Keep-out at $::keepout um"

# Sort the ports onto their edges by name
set edge_patterns {
  west  {rst_n s_axis_*}
  east  {m_axis_*}
  south {clk axil_clk axil_rst_n s_axil_* mbist_* test_mode scan_en scan_in* scan_out*}
}
set ports {west {} east {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found 0
  foreach {edge patterns} $edge_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend ports $edge $name
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    utl::error FLW 901 "Port $name matches no edge pattern."
  }
}

# Chip routing grid of the pin layers
# Pins stand on the kit's own tracks, where the chip's router meets them, even where
# the block's tracks inside are moved.
set ::pin_grid {met2 {0.23 0.46} met3 {0.34 0.68} met4 {0.46 0.92}}

# The clock pins stand on met4, because a net above the last buffer level may
# not have met1 or met2 wire, and the router draws the pin's own layer over it
set ::clock_pin_layer {clk met4 axil_clk met4}

# Place a row of pins centred on one grid line, the named clocks in the middle
proc place_edge {edge layer_name names clocks centre step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  lassign [dict get $::pin_grid $layer_name] offset pitch
  set length_dbu [expr {$edge in {west east} ? [$die dy] : [$die dx]}]
  set tracks {}
  for {set along [expr {round($offset * $dbu)}]} {$along < $length_dbu} {incr along [expr {round($pitch * $dbu)}]} {
    lappend tracks $along
  }

  foreach clock $clocks {
    set names [lsearch -all -inline -not -exact $names $clock]
  }
  set names [lsort -dictionary $names]
  set first [expr {[llength $names] / 2}]
  set names [linsert $names $first {*}$clocks]

  set centre_dbu [expr {round($centre * $dbu)}]
  set centre_index 0
  set best -1
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    set distance [expr {abs([lindex $tracks $index] - $centre_dbu)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set centre_index $index
    }
  }

  # Make each pin one wire wide and just long enough for the layer's least area
  set width [expr {double([$layer getWidth]) / $dbu}]
  set area [expr {double([$layer getArea]) / $dbu / $dbu}]
  set length [expr {max(2 * $width, ceil($area / $width / 0.01) * 0.01)}]
  if {$edge in {west east}} {
    set size [list $length $width]
  } else {
    set size [list $width $length]
  }

  set position 0
  foreach name $names {
    if {$name in $clocks && $layer_name ne [dict get $::clock_pin_layer $name]} {
      incr position
      continue
    }
    set track [lindex $tracks [expr {$centre_index + ($position - $first) * $step}]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west  {set location [list [expr {$length / 2}] $along]}
      east  {set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $along]}
      south {set location [list $along [expr {$length / 2}]]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr position
  }
  puts "Placed [llength $names] pins on the $edge edge ($layer_name)"
}

# Place each edge, the two clocks side by side at the middle of the south edge.
# The met2 row leaves their two places free.
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
place_edge west met3 [dict get $ports west] {} [expr {$die_height / 2}] 8
place_edge east met3 [dict get $ports east] {} [expr {[lindex $::keepout 1] / 2}] 8
place_edge south met2 [dict get $ports south] {axil_clk clk} [expr {$die_width / 2}] 8

# Put the clocks on the met4 tracks halfway between two reserved ones (every
# fourth from the first met4 track of the core), the nearest to the middle
lassign [dict get $::pin_grid met4] offset pitch
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set first [expr {$offset + ceil(($core_x - $offset) / $pitch - 1e-6) * $pitch}]
set group [expr {round(($die_width / 2 - $first - 2 * $pitch) / (4 * $pitch))}]
set layer [[[ord::get_db] getTech] findLayer met4]
set width [expr {double([$layer getWidth]) / $dbu}]
set area [expr {double([$layer getArea]) / $dbu / $dbu}]
set length [expr {max(2 * $width, ceil($area / $width / 0.01) * 0.01)}]
foreach name {axil_clk clk} {
  set x [expr {$first + (4 * $group + 2) * $pitch}]
  place_pin -pin_name $name -layer met4 -location [list $x [expr {$length / 2}]] -pin_size [list $width $length]
  puts [format "Placed %s on met4 at x = %.3f um" $name $x]
  incr group
}
