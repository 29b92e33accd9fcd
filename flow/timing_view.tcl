# Timing view of one corner

set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPEF_FILE)

# Leave the port drivers out of the view. A driver on the clock ports would be
# counted into every arc and hide hold at the chip.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name saft_${corner} -cell_name saft $::env(LIBERTY_FILE)
puts "Wrote the $corner timing view to $::env(LIBERTY_FILE)"
