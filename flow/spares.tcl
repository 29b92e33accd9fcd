# Spare cells

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mark the registers that clk reaches through buffers and inverters alone
# Before the tree is built these hang on the port net or behind its buffer. A clock
# gate, whose clock pin is no register clock, ends the ungated part.
set ungated [dict create]
set pending [list [[$block findBTerm clk] getNet]]
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell eq ""} {
      continue
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
      continue
    }
    set port [lindex [get_lib_pins -quiet */$master_name/[[$iterm getMTerm] getName]] 0]
    if {$port ne "" && [get_property $port is_register_clock]} {
      dict set ungated [$inst getId] 1
    }
  }
}

# Write the register positions, each marked when its clock is ungated, and the
# positions of the other cells, which show where a group can stand
# Clock gates have a GATE pin and are left out. The groups are chosen to cover the
# registers, because a late fix lands next to the registers that it changes.
set register_file [file join $::env(OBJECTS_DIR) spare_registers.txt]
set cell_file [file join $::env(OBJECTS_DIR) spare_cells.txt]
set register_handle [open $register_file w]
set cell_handle [open $cell_file w]
set registers 0
set ungated_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GATE] ne "NULL"} {
    puts $cell_handle $centre
    continue
  }
  set marked [dict exists $ungated [$inst getId]]
  puts $register_handle "$centre $marked [$inst getName]"
  incr registers
  incr ungated_registers $marked
}
close $register_handle
close $cell_handle
puts "Spare groups: $registers registers, $ungated_registers of them on clk without a clock gate"

# Choose the group sites
# Every register lies within 140 um of a site, which leaves 10 um of the 150 um
# target for the legalizer's moves. A site must also lie within 70 um of an ungated
# register, whose clock pin the tree builder puts on a leaf net, so that a spare
# flop finds an ungated clock within the 100 um that the clock report allows. The pool
# keeps at least 49 groups, the 490 cells planned for metal-only changes, where the
# cover needs fewer sites.
set spare_radius 140
set clock_radius 70
set spare_groups 49
set sites [split [string trim [exec -ignorestderr python3 [file join [file dirname [info script]] spare_groups.py] \
  --radius $spare_radius --clock-radius $clock_radius --groups $spare_groups --cells $cell_file $register_file]] "\n"]
puts "Spare groups: [llength $sites] sites within $clock_radius um of an ungated register"

# Set the mix of each group and its arrangement
# The cells stand in two rows centred on the site, the flop in the middle of the
# lower one, with two free sites between neighbours for the padding. Detailed
# placement makes them legal.
set spare_rows {
  {nand2 sky130_fd_sc_hd__nand2_2 inv0 sky130_fd_sc_hd__inv_2 flop sky130_fd_sc_hd__sdfrtp_1
   tie sky130_fd_sc_hd__conb_1 inv1 sky130_fd_sc_hd__inv_2 buf sky130_fd_sc_hd__buf_2}
  {a21o sky130_fd_sc_hd__a21o_2 mux2 sky130_fd_sc_hd__mux2_2 buf8 sky130_fd_sc_hd__buf_8
   xor2 sky130_fd_sc_hd__xor2_2 nor2 sky130_fd_sc_hd__nor2_2}
}
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * $site_width}]

# Add each group at its site
# Every input is tied low through the group's tie cell and every output stays open.
# The reset of the flop is held low too, so that its output is known from power-up.
set spares 0
set index 0
foreach site $sites {
  lassign $site x y count
  set group [format "spare_g%02d" $index]
  set net [odb::dbNet_create $block ${group}_tie_lo]
  set cells {}
  set row 0
  foreach row_cells $spare_rows {
    set row_width [expr {-$gap}]
    foreach {role master_name} $row_cells {
      incr row_width [expr {[[$db findMaster $master_name] getWidth] + $gap}]
    }
    set left [expr {round($x * $dbu) - $row_width / 2}]
    set bottom [expr {round($y * $dbu) + $row * $row_height}]
    foreach {role master_name} $row_cells {
      set master [$db findMaster $master_name]
      lappend cells [list $role $master $left $bottom]
      incr left [expr {[$master getWidth] + $gap}]
    }
    incr row
  }
  foreach cell $cells {
    lassign $cell role master left bottom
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
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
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
