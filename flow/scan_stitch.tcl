# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a pin's net back to its driver, through cells with one signal input
proc source_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst $inversions]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set next $clock_pin
    } elseif {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
    } else {
      return [list logic $inst $inversions]
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    set net [$next getNet]
  }
  return [list none "" $inversions]
}

# Group the scan flops by clock and edge
set flops {}
set domain {}
set falling {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set inverted 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set inverted 1
  }
  lassign [source_of $clock_pin] kind root inversions
  if {$kind ne "port" || $root ni {clk axil_clk}} {
    utl::error FLW 951 "Flop [$inst getName] is clocked by neither clk nor axil_clk."
  }
  dict set domain $inst $root
  dict set falling $inst [expr {($inverted + $inversions) % 2}]
  dict lappend flops $root $inst
}

# A synchronizer's first stage takes a port or the other clock's flop, and feeds a flop
proc first_stage {inst domain} {
  foreach pin {D RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [source_of $iterm] kind from
    if {$kind eq "port" && ![string match scan_* $from]} {
      return 1
    }
    if {$kind eq "flop" && [dict get $domain $from] ne [dict get $domain $inst]} {
      return 1
    }
  }
  return 0
}

# Order flops along a serpentine through bands of the given height
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split clk into seven chains of vertical strips, axil_clk into the eighth
set band [expr {40 * $dbu}]
set chains {}
if {![dict exists $flops clk] || ![dict exists $flops axil_clk]} {
  utl::error FLW 952 "Both clocks need scan flops."
}
set by_x [lmap item [lsort -integer -index 0 [lmap inst [dict get $flops clk] {
  list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set total [llength $by_x]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $total / 7}]
  set last [expr {($chain + 1) * $total / 7 - 1}]
  lappend chains [serpentine [lrange $by_x $first $last] $band]
}
lappend chains [serpentine [dict get $flops axil_clk] $band]

# Put falling-edge flops first, and end no chain on a synchronizer's first stage
set ordered {}
foreach chain $chains {
  set early [lmap inst $chain {expr {[dict get $falling $inst] ? $inst : [continue]}}]
  set late [lmap inst $chain {expr {[dict get $falling $inst] ? [continue] : $inst}}]
  set chain [concat $early $late]
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [first_stage [lindex $chain $end] $domain]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] \
      [list [lindex $chain $end]]]
  }
  lappend ordered $chain
}

# Find the gate behind scan_out that takes scan_in, past any port buffers
proc scan_gate {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      utl::error FLW 953 "scan_in\[$index\] does not lead to one gate."
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] > 1} {
      return $load
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  utl::error FLW 954 "scan_in\[$index\] does not lead to a gate."
}

# Stitch each chain between its scan_in and the gate in front of its scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $ordered $index]
  set gate_pin [scan_gate $index]
  set previous [$gate_pin getNet]
  set wire 0
  set last_location ""
  foreach inst $chain {
    set location [$inst getLocation]
    if {$last_location ne ""} {
      set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) \
        + abs([lindex $location 1] - [lindex $last_location 1])}]
    }
    set last_location $location
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }
  $gate_pin disconnect
  $gate_pin connect $previous
  set clock [dict get $domain [lindex $chain 0]]
  set line [format "chain %d clock %s length %d wire_um %.0f first %s last %s" $index $clock [llength $chain] \
    [expr {double($wire) / $dbu}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "Scan $line"
  puts $report $line
}
close $report
