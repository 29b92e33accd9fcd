# Static drop estimate

# Read a setting from the environment, or take its default
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ir_estimate: FAIL $name is not set"
    exit 1
  }
  return $default
}

set layout [setting IR_DEF]
set lefs [setting IR_LEFS]
set power_file [setting IR_POWER]
set macro_mw [setting IR_MACRO_MW 10.0]
set macro_rule [setting IR_MACRO_RULE add]
set report [setting IR_REPORT]
file mkdir [file dirname $report]
set kit_lef [setting IR_KIT_LEF]
set supply 1.8

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# Take each layer's resistance from the kit's technology LEF
# The flow's technology LEF gives no resistance for the cuts.
set tech [ord::get_db_tech]
set handle [open $kit_lef]
set layer_name ""
set resistances 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
      incr resistances
    }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  }
}
close $handle
if {$resistances < 10} {
  puts "ir_estimate: FAIL only $resistances layer resistances found in $kit_lef"
  exit 1
}
puts "ir_estimate: $resistances layer resistances from $kit_lef"

# Set the rail voltages
foreach net_name {vccd1 vssd1} voltage [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
}

# Read each instance's power from an earlier workload run
# Instances that the table does not name, such as buffers that a later stage adds,
# draw nothing here, so the estimate is low by their share.
set table [open $power_file]
gets $table header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  puts "ir_estimate: FAIL $power_file does not start with the columns instance ... total_w"
  exit 1
}
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table
puts "ir_estimate: [dict size $watts] instances in $power_file"

# Set the power of every instance
# A macro takes its figure from the table plus IR_MACRO_MW, as sign-off adds it, or
# IR_MACRO_MW alone with IR_MACRO_RULE=total, the figure that the requirements assume.
set matched 0
set unmatched 0
set total 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    incr matched
  } elseif {![[$inst getMaster] isFiller]} {
    incr unmatched
  }
  if {[[$inst getMaster] isBlock]} {
    if {$macro_rule eq "add"} {
      set power [expr {$power + $macro_mw / 1000.0}]
    } else {
      set power [expr {$macro_mw / 1000.0}]
    }
  }
  if {$power > 0.0} {
    psm::set_inst_power $inst $scene $power
    set total [expr {$total + $power}]
  }
}
puts [format "ir_estimate: %d instances with power, %d without, %.1f mW in all" $matched $unmatched [expr {1000 * $total}]]

# Solve each rail, fed at its block pins on met5
# The solver would also feed a rail over pins on lower layers and count their
# shapes as sources wherever they lie, so every pin shape becomes a plain strap and
# one new pin holds the met5 shapes alone.
set handle [open $report w]
puts $handle [format "power_mw %.1f" [expr {1000 * $total}]]
set met5 [$tech findLayer met5]

# Feed each pin at the nearest via of its strap
# The solver places nodes on a strap only where a via meets it, and a pin shape with
# no node inside feeds nothing, so each shape is stretched along its strap to the
# nearest via to met5. That leaves out the few microns of strap between them.
proc strap_vias {net layer} {
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechLayer] eq "NULL"} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getTopLayer] getName] eq $layer} {
          lappend points [$box getViaXY]
        }
      }
    }
  }
  return $points
}

foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  set vias [strap_vias $net met5]
  set wire [odb::dbSWire_create $net ROUTED]
  set sources {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[$box getTechLayer] ne $met5} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set nearest ""
        foreach point $vias {
          lassign $point x y
          if {$y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x]
          }
        }
        if {$nearest eq ""} {
          puts "ir_estimate: FAIL the met5 pin of $net_name at [$box xMin] [$box yMin] has no via on its strap"
          exit 1
        }
        set x [lindex $nearest 1]
        lappend sources [list [expr {min($x0, $x - 1)}] [$box yMin] [expr {max($x1, $x + 1)}] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength $sources] == 0} {
    puts "ir_estimate: FAIL $net_name has no pin on met5"
    exit 1
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin $met5 {*}$source
  }
  $pin setPlacementStatus FIRM
  puts "ir_estimate: $net_name fed at [llength $sources] pin shapes on met5"
}
foreach net {vccd1 vssd1} {
  analyze_power_grid -net $net -voltage_file [file rootname $report]_$net.csv -enable_em -em_outfile [file rootname $report]_$net.em.csv
  set worst 0.0
  set worst_name ""
  set csv [open [file rootname $report]_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ","]
    set value [lindex $fields end]
    set drop [expr {$net eq "vccd1" ? $supply - $value : $value}]
    if {$drop > $worst} {
      set worst $drop
      set worst_name [lindex $fields 0]
    }
  }
  close $csv
  set line [format "%s drop_mv %.2f drop_pct %.3f at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $worst_name]
  puts "ir_estimate: $line"
  puts $handle $line
}
close $handle
