# Final database, DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join the supply pins of the cells added since the floorplan
global_connect
check_placement
foreach net_name {vccd1 vssd1} {
  check_power_grid -net $net_name
}
write_db $::env(RESULTS_DIR)/6_final.odb

# Drop the routing obstructions, which the GDS must not carry, and write the DEF
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v

# Count cells by kind
set counts [dict create logic 0 tap 0 fill 0 decap 0 diode 0 macro 0]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match *decap* $name]} {
    set kind decap
  } elseif {[string match *__fill_* $name]} {
    set kind fill
  } elseif {[string match *__diode_* $name]} {
    set kind diode
  } else {
    set kind logic
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict incr counts $kind
}

# Sum the signal wire
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wire [[$net getWire] getLength]
}

set lines {}
dict for {kind count} $counts {
  lappend lines "${kind}_cells $count"
}
lappend lines [format "logic_area_um2 %.1f" $logic_area]
lappend lines [format "signal_wire_um %.0f" [expr {double($wire) / $dbu}]]
set report [open $::env(REPORTS_DIR)/final.rpt w]
puts $report [join $lines "\n"]
close $report
puts "Final design"
foreach line $lines {
  puts "  $line"
}
