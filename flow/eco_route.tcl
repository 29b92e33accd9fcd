# Spare cell patch on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_ODB)
read_sdc $::env(BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_patch.tcl]
set block [ord::get_db_block]

# Record the cells and their places, which must not change
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places $block]

# Record each signal net's wire length
proc wire_lengths {block} {
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict set lengths [$net getName] [[$net getWire] getLength]
  }
  return $lengths
}
set lengths_before [wire_lengths $block]

# Route with the layers and adjustments of the global route
source [file join [file dirname [info script]] global_route.tcl]

# Connect the spares and take the wire off every net whose pins changed
global_route -start_incremental
set changed [apply_patch_table $::env(ECO_TABLE)]
set unwired 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "Patch: wire taken off $unwired of [llength $changed] changed nets"
global_route -end_incremental

# Hold the upper clock tree to met3 and met4, as the first route did
source [file join [file dirname [info script]] clock_nets.tcl]
source $::env(DETAIL_ROUTE_TOOL_TCL)

# Route the changed nets in detail
# Antennas are cured by metal alone, because a diode would add a cell.
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bridge_antennas -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
detailed_route {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

# Fail on a moved, resized, added or removed cell
set after [cell_places $block]
if {$after ne $before} {
  set differences 0
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      incr differences
    }
  }
  utl::error FLW 973 "The patch changed $differences cells and the count from [dict size $before] to [dict size $after]."
}

# Report the nets that the patch changed and those that the router moved
set dbu [$block getDbUnitsPerMicron]
set lengths_after [wire_lengths $block]
set patched [lmap net $changed {$net getName}]
set lines {}
set moved 0
set total_before 0
set total_after 0
dict for {name length} $lengths_before {
  incr total_before $length
}
dict for {name length} $lengths_after {
  incr total_after $length
  set old [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  if {$name in $patched} {
    lappend lines [format "patched %s %.1f %.1f" $name [expr {double($old) / $dbu}] [expr {double($length) / $dbu}]]
  } elseif {$length != $old} {
    incr moved
    lappend lines [format "moved %s %.1f %.1f" $name [expr {double($old) / $dbu}] [expr {double($length) / $dbu}]]
  }
}
foreach name $patched {
  if {![dict exists $lengths_after $name]} {
    lappend lines [format "patched %s %.1f 0.0" $name [expr {[dict exists $lengths_before $name] ? \
      double([dict get $lengths_before $name]) / $dbu : 0.0}]]
  }
}
set summary [format "nets_patched %d nets_moved %d signal_wire_before_um %.1f signal_wire_after_um %.1f" \
  [llength $patched] $moved [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
puts "Patch: $summary"
set report [open $::env(REPORTS_DIR)/eco_route.rpt w]
puts $report $summary
puts $report "kind net wire_before_um wire_after_um"
puts $report [join $lines "\n"]
close $report

# Report the chains with the new flop in them
write_chain_report $::env(BASE_CHAIN_REPORT) $::env(REPORTS_DIR)/scan_chains.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
