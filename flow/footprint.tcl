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
  west  {clk rst_n s_axis_*}
  east  {m_axis_*}
  south {axil_clk axil_rst_n s_axil_* mbist_* test_mode scan_en scan_in* scan_out*}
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

# Place a row of pins centred on one track, the named clock in the middle
proc place_edge {edge layer_name names clock centre step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  set names [lsort -dictionary [lsearch -all -inline -not -exact $names $clock]]
  if {$clock ne ""} {
    set half [expr {[llength $names] / 2}]
    set names [linsert $names $half $clock]
    set first [expr {$half}]
  } else {
    set first [expr {[llength $names] / 2}]
  }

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

# Place each edge, clocks at the middle of theirs
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
place_edge west met3 [dict get $ports west] clk [expr {$die_height / 2}] 8
place_edge east met3 [dict get $ports east] "" [expr {[lindex $::keepout 1] / 2}] 8
place_edge south met2 [dict get $ports south] axil_clk [expr {$die_width / 2}] 8
