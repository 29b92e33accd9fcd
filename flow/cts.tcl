# Clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

# Take the clock gates of the SRAM ports off the clock nets, so that the tree
# builder does not give the macros a tree of their own. Each port has its own gate,
# whose output drives the macro pin alone, and the post-tree step hangs the gate on
# the register tree next to the macro's face. A port clocked straight from a tree
# net would be clocked in every cycle, so it stops the flow.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 971 "Macro [$inst getName] has no connected $pin_name."
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    set loads [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    if {$gate eq "" || $loads != 1} {
      utl::error FLW 972 "Macro pin [$inst getName]/$pin_name is not driven alone by a clock gate."
    }
    set clock_pin [$gate findITerm CLK]
    lappend ::sram_clock_gates [list [$gate getName] [$inst getName] $pin_name [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "Took [llength $::sram_clock_gates] SRAM port clock gates off their clock nets"

# Buffer the switching outputs that logic drives straight, such as scan_out
# behind its test_mode gate. Port buffering in placement leaves out the nets that
# case analysis holds constant, and sign-off wants a buffer at every port that
# switches in some mode.
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set outputs [lmap pin [$driver getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] == 0 || [llength $inputs] == 1 && [llength $outputs] == 1} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_2 \
    -buffer_name port_buffer -net_name port_net
  lappend buffered [$bterm getName]
}
puts "Buffered [llength $buffered] outputs: $buffered"

# Clock gate copies
# A gate whose registers spread over the die gets a deep tree behind it, and its
# registers then come late. Split the registers of each gate into groups of at
# most 8 within 40 um, which the gate drives alone within the slew limit, and
# give each further group a copy of the gate beside it, with the same enable and
# test enable. The gate itself moves to its own group.
proc split_sinks {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 8 && max($width, $height) <= 40 * $dbu} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc group_centre {iterms} {
  set total_x 0
  set total_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr total_x $x
    incr total_y $y
  }
  return [list [expr {$total_x / [llength $iterms]}] [expr {$total_y / [llength $iterms]}]]
}

set copies 0
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] == 0 || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    continue
  }
  set groups [split_sinks $sinks]
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  foreach group [lrange $groups 1 end] {
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
    set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
global_connect
puts "Made $copies copies of clock gates"

# Trunk of clk
# The clock pin stands on the south edge, and the registers lie about the middle
# channel between the two bank rows. A clkinv_16 at the pin drives the trunk north
# on met4 to a second clkinv_16 at the root in that channel, below which the tree
# builder works. The trunk needs no repeater, because its RC delay is under 20 ps
# (see the plan).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $die_centre_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set channel_y [expr {($south_top + $north_bottom) / 2}]

# Put the root at the median x of the clock's loads
set clock_net [[$block findBTerm clk] getNet]
set loads {}
set load_x {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
    lappend load_x [lindex [[$iterm getInst] getLocation] 0]
  }
}
set load_x [lsort -integer $load_x]
set root_x [lindex $load_x [expr {[llength $load_x] / 2}]]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Make the two inverters and move the loads behind the second
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set pin_inverter [odb::dbInst_create $block $trunk_master clk_pin_inverter]
set root_inverter [odb::dbInst_create $block $trunk_master clk_root_inverter]
set trunk_net [odb::dbNet_create $block clk_trunk]
set root_net [odb::dbNet_create $block clk_root]
foreach net [list $trunk_net $root_net] {
  $net setSigType CLOCK
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$pin_inverter findITerm A] connect $clock_net
[$pin_inverter findITerm Y] connect $trunk_net
[$root_inverter findITerm A] connect $trunk_net
[$root_inverter findITerm Y] connect $root_net
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$pin_inverter setLocation $pin_x [expr {[$core yMin] + 4 * $row_height}]
$root_inverter setLocation $root_x $channel_y
foreach inst [list $pin_inverter $root_inverter] {
  $inst setPlacementStatus PLACED
}
global_connect
set_dont_touch [get_cells {clk_pin_inverter clk_root_inverter}]
puts [format "Trunk of clk from %.1f um to the root at %.1f %.1f um" [expr {double($pin_x) / $dbu}] \
  [expr {double($root_x) / $dbu}] [expr {double($channel_y) / $dbu}]]

# Give the tree builder axil_clk and the root net, so that it builds below the
# trunk and leaves the trunk alone. The gates drive their registers themselves.
set tree_nets [list [[[$block findBTerm axil_clk] getNet] getName] [$root_net getName]]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "Tree builder works on [llength $tree_nets] clock nets"
