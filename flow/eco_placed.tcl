# Spare cell patch on the placed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_ODB)
read_sdc $::env(BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_patch.tcl]
set block [ord::get_db_block]

# Connect the spares
set cells [llength [$block getInsts]]
apply_patch_table $::env(ECO_TABLE)
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 972 "The patch changed the cell count from $cells to [llength [$block getInsts]]."
}

# Report the chains with the new flop in them
write_chain_report $::env(BASE_CHAIN_REPORT) $::env(REPORTS_DIR)/scan_chains.rpt

# Time the patched paths at the slow corner, from the placement
estimate_parasitics -placement
report_checks -through [get_nets eco_*] -path_delay max -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_placed_paths.rpt
puts [format "Patched placement: setup %.3f ns" [sta::worst_slack -max]]

# Write the patched DEF and netlist
write_def $::env(ECO_PLACED_DEF)
write_verilog $::env(ECO_PLACED_NETLIST)
