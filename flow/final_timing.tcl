# Routed timing of one mode at one corner

set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the parasitics on both sides of the constraints, because set_load in the
# SDC is timed wrongly until the parasitics are read after it
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Keep the constraints as read, with the port budgets against the routed tree
write_sdc $::env(SDC_OUT)

# Slack, limits and the worst paths
set setup [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set base $::env(REPORTS_DIR)/final_${mode}_${corner}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > ${base}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > ${base}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_limits.rpt
set handle [open ${base}_limits.rpt]
set limit_lines [regexp -all -line {VIOLATED} [read $handle]]
close $handle

set line [format "mode %s corner %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f limit_violations %d" \
  $mode $corner $setup $setup_tns $hold $hold_tns $limit_lines]
puts "Routed $line"
set report [open ${base}.rpt w]
puts $report $line
close $report
