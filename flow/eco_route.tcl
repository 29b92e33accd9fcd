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

# Report the chains with the flag in them
write_chain_report $::env(BASE_CHAIN_REPORT) $::env(REPORTS_DIR)/scan_chains.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
