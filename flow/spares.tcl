# Spare cells

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the register positions
# Clock gates have a GATE pin and are left out. The groups are chosen to cover the
# registers, because a late fix lands next to the registers that it changes.
set register_file [file join $::env(OBJECTS_DIR) spare_registers.txt]
set handle [open $register_file w]
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GATE] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  puts $handle [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr registers
}
close $handle

# Choose the group sites
# Every register lies within 140 um of a site, which leaves 10 um of the 150 um
# target for the legalizer's moves.
set spare_radius 140
set sites [split [string trim [exec python3 [file join [file dirname [info script]] spare_groups.py] \
  --radius $spare_radius $register_file]] "\n"]
puts "Spare groups: [llength $sites] sites cover $registers registers within $spare_radius um"

# Set the mix of each group
set spare_mix {
  inv0  sky130_fd_sc_hd__inv_2
  inv1  sky130_fd_sc_hd__inv_2
  buf   sky130_fd_sc_hd__buf_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
  a21o  sky130_fd_sc_hd__a21o_2
  mux2  sky130_fd_sc_hd__mux2_2
  xor2  sky130_fd_sc_hd__xor2_2
  flop  sky130_fd_sc_hd__sdfrtp_1
}
set db [ord::get_db]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# Add each group at its site
# Every input is tied low through the group's tie cell and every output stays open.
# The reset of the flop is held low too, so that its output is known from power-up.
# The cells stand in two rows of five around the site, and detailed placement makes
# them legal.
set spares 0
set index 0
foreach site $sites {
  lassign $site x y count
  set group [format "spare_g%02d" $index]
  set net [odb::dbNet_create $block ${group}_tie_lo]
  set cells [list [list tie $tie_master]]
  foreach {role master_name} $spare_mix {
    lappend cells [list $role [$db findMaster $master_name]]
  }
  set slot 0
  foreach cell $cells {
    lassign $cell role master
    set inst [odb::dbInst_create $block $master ${group}_$role]
    if {$role eq "tie"} {
      [$inst findITerm LO] connect $net
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
            && [$mterm getName] ni {VPB VNB}} {
          $iterm connect $net
        }
      }
      incr spares
    }
    set column [expr {$slot % 5 - 2}]
    set row [expr {$slot / 5}]
    $inst setLocation [expr {round(($x + 6.0 * $column) * $dbu)}] [expr {round(($y + 2.72 * $row) * $dbu)}]
    $inst setPlacementStatus PLACED
    incr slot
  }
  incr index
}
global_connect

# Keep the resizer off the spare gates and their ties
# The flops stay free, because a flop held by dont_touch stops the tree builder.
set_dont_touch [get_nets spare_*]
foreach inst [get_cells spare_*] {
  if {![string match *_flop [get_full_name $inst]]} {
    set_dont_touch $inst
  }
}
puts "Spare cells: $spares in $index groups, each with its own tie cell"
