# Placement padding

# Find the cells with six or more signal pins
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 6} {
      lappend padded [$master getName]
    }
  }
}

# Keep one free site on each side of them
set_placement_padding -masters $padded -left 1 -right 1
puts "Padded [llength $padded] masters with six or more signal pins"

# Pad the tie cell too, which breaks npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
