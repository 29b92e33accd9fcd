# Clock insertion delay

# Read a setting from the environment, or take its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {passed failed} {
  puts "clock_report: [expr {$failed == 0 ? {PASS} : {FAIL}}]"
  puts "$passed passed, $failed failed"
  exit [expr {$failed == 0 ? 0 : 1}]
}

set pdk [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/lef
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set lefs [setting CLOCK_LEFS [list $platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef \
  $pdk/sky130_sram_macros/lef/$sram.lef]]
set libs [setting CLOCK_LIBS [list $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $pdk/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib]]
set def_file [setting CLOCK_DEF build/flow/final/saft.def]
set spef_file [setting CLOCK_SPEF build/flow/final/saft.spef]
set sdc_file [setting CLOCK_SDC constraints/func.sdc]
set limit [setting CLOCK_LIMIT_NS 3.5]
set report_file [setting CLOCK_REPORT build/checks/clock.rpt]

# Refuse to measure without a routed layout and its parasitics
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
  if {![file exists $file]} {
    puts "clock_report: missing $file"
    finish 0 1
  }
}

# Read the layout at the slow corner
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file

# Refuse a layout without wires, whose clocks have no tree to measure yet
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "clock_report: $def_file has no routed nets"
  finish 0 1
}
read_spef $spef_file
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "clock_report: $def_file with $spef_file under $sdc_file at [file rootname [file tail [lindex $libs 0]]]"
report_parasitic_annotation

# Collect the register clock pins, macros included
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set port [$pin liberty_port]
      if {$port ne "" && [get_property $port is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}
set sinks [dict values $sinks]

# Measure each clock's insertion delay from its source to every sink it reaches
# A falling-edge sink is measured from the falling edge, so both kinds compare with the limit.
set passed 0
set failed 0
set lines [list "clock  sinks  min_ns  mean_ns  max_ns  limit_ns  worst sink"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set scale [expr {[get_property $clock period] / [$clock period]}]
  lassign [lmap edge [$clock waveform] {expr {$edge * $scale}}] rise_edge fall_edge
  set falling_pins [all_registers -fall_clock $clock -clock_pins]
  set count 0
  set total 0.0
  set low ""
  set high ""
  set worst ""
  foreach pin $sinks {
    if {[lsearch -exact [lmap reaching [get_property $pin clocks] {get_name $reaching}] $name] < 0} {
      continue
    }
    if {[lsearch -exact $falling_pins $pin] >= 0} {
      set arrival [get_property $pin arrival_max_fall]
      set edge $fall_edge
    } else {
      set arrival [get_property $pin arrival_max_rise]
      set edge $rise_edge
    }
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    set latency [expr {$arrival - $edge}]
    incr count
    set total [expr {$total + $latency}]
    if {$low eq "" || $latency < $low} {
      set low $latency
    }
    if {$high eq "" || $latency > $high} {
      set high $latency
      set worst [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "clock_report: FAIL $name reaches no register"
    lappend lines "$name  0  -  -  -  $limit  none"
    incr failed
    continue
  }
  set mean [expr {$total / $count}]
  lappend lines [format "%s  %d  %.3f  %.3f  %.3f  %.2f  %s" $name $count $low $mean $high $limit $worst]
  if {$high > $limit} {
    puts [format "clock_report: FAIL %s insertion delay %.3f ns at %s, above %.2f ns" $name $high $worst $limit]
    incr failed
  } else {
    puts [format "clock_report: PASS %s insertion delay %.3f to %.3f ns (mean %.3f) over %d sinks, within %.2f ns" \
      $name $low $high $mean $count $limit]
    incr passed
  }
}

# Classify a load pin as a repeater, a register clock pin or anything else
set load_kinds [dict create]
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::load_kinds $key]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {[$master isBlock] || $cell eq ""} {
      set kind other
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind repeater
    } else {
      set port [lindex [get_lib_pins -quiet */$key] 0]
      if {$port ne "" && [get_property $port is_register_clock]} {
        set kind register
      }
    }
    dict set ::load_kinds $key $kind
  }
  return [dict get $::load_kinds $key]
}

# Trace the ungated part of clk
# Buffers and inverters carry the clock on, and a clock gate, a macro or any other
# cell ends it. A leaf net drives register clock pins and nothing else, because a
# new wire on a net that also drives a tree cell or a gate would break rule 1.
set block [ord::get_db_block]
set leaf_nets {}
set tree_nets 0
set pending [list [[$block findBTerm clk] getNet]]
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  incr tree_nets
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [load_kind $iterm]
    lappend kinds $kind
    if {$kind eq "repeater"} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {"register" in $kinds && "repeater" ni $kinds && "other" ni $kinds} {
    lappend leaf_nets $net
  }
}
set dbu [$block getDbUnitsPerMicron]
set leaf_pins {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend leaf_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$net getName] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
puts "clock_report: clk has $tree_nets ungated tree nets, [llength $leaf_nets] of them leaf nets with\
  [llength $leaf_pins] pins"

# Measure each spare group from its flop's clock pin to the nearest leaf pin
# The reach is a straight line, as in the spare cover. Lower CLOCK_SPARE_LIMIT_UM
# to see the check fail.
set spare_limit [setting CLOCK_SPARE_LIMIT_UM 100]
set spare_lines [list "group  distance_um  limit_um  leaf net  nearest pin"]
set spare_flops [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_g*_flop [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $spare_flops] == 0 || [llength $leaf_pins] == 0} {
  puts "clock_report: FAIL no spare flops or no ungated leaf nets of clk to measure"
  incr failed
}
set spare_worst 0.0
foreach name $spare_flops {
  set group [string range $name 0 end-5]
  set box [[[$block findInst $name] findITerm CLK] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest ""
  foreach pin $leaf_pins {
    lassign $pin pin_x pin_y
    set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [concat $distance [lrange $pin 2 3]]
    }
  }
  lassign $nearest distance net pin
  set spare_worst [expr {max($spare_worst, $distance)}]
  lappend spare_lines [format "%s  %.1f  %.0f  %s  %s" $group $distance $spare_limit $net $pin]
  if {$distance > $spare_limit} {
    puts [format "clock_report: FAIL %s is %.1f um from the ungated leaf net %s, above %.0f um" \
      $group $distance $net $spare_limit]
    incr failed
  } else {
    incr passed
  }
}
puts [format "clock_report: %d spare groups, farthest %.1f um from an ungated leaf net of clk, limit %.0f um" \
  [llength $spare_flops] $spare_worst $spare_limit]

# Compare each macro clock pin with the ungated registers
# Each pin must hang alone behind a clock gate of its own, which stands in the place
# of a tree buffer, and arrive within 0.5 ns of the mean of the registers on the
# ungated leaf nets, the spread that sign-off allows port registers beside macros.
# Lower CLOCK_MACRO_SPREAD_NS to see the check fail.
set macro_spread [setting CLOCK_MACRO_SPREAD_NS 0.5]
set leaf_names [dict create]
foreach net $leaf_nets {
  dict set leaf_names [$net getName] 1
}
set ungated_total 0.0
set ungated_count 0
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![dict exists $leaf_names [get_full_name $net]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set ungated_total [expr {$ungated_total + $arrival}]
    incr ungated_count
  }
}
set macro_lines [list "macro pin  gate  arrival_ns  ungated_mean_ns  difference_ns  limit_ns"]
if {$ungated_count == 0} {
  puts "clock_report: FAIL no ungated register of clk to compare the macro pins with"
  incr failed
} else {
  set ungated_mean [expr {$ungated_total / $ungated_count}]
  set macro_worst 0.0
  set macro_pins 0
  set gated_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      incr macro_pins
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      set gate ""
      set loads 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match *dlclkp* [[[$other getInst] getMaster] getName]]} {
            set gate [[$other getInst] getName]
          }
          if {[$other isInputSignal]} {
            incr loads
          }
        }
      }
      set name "[$inst getName]/$pin_name"
      if {$gate eq "" || $loads != 1} {
        puts "clock_report: FAIL $name is not driven alone by a clock gate"
        lappend macro_lines "$name  none  -  -  -  -"
        incr failed
        continue
      }
      incr gated_pins
      set arrival ""
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
          set arrival [get_property $pin arrival_max_rise]
        }
      }
      if {![string is double -strict $arrival]} {
        puts "clock_report: FAIL $name has no clock arrival"
        incr failed
        continue
      }
      set difference [expr {$arrival - $ungated_mean}]
      set macro_worst [expr {max($macro_worst, abs($difference))}]
      lappend macro_lines [format "%s  %s  %.3f  %.3f  %+.3f  %.2f" $name $gate $arrival $ungated_mean \
        $difference $macro_spread]
      if {abs($difference) > $macro_spread} {
        puts [format "clock_report: FAIL %s arrives %+.3f ns from the ungated mean, beyond %.2f ns" $name \
          $difference $macro_spread]
        incr failed
      } else {
        incr passed
      }
    }
  }
  puts [format "clock_report: %d of %d macro clock pins behind a gate of their own, at most %.3f ns from the\
    ungated mean of %.3f ns over %d registers, limit %.2f ns" $gated_pins $macro_pins $macro_worst $ungated_mean \
    $ungated_count $macro_spread]
}

# Write the tables
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
puts $handle ""
puts $handle [join $spare_lines "\n"]
puts $handle ""
puts $handle [join $macro_lines "\n"]
close $handle
puts "clock_report: table in $report_file"
finish $passed $failed
