# Antenna repair on global routes

# Keep 30% below the allowed ratios, because detailed routing lengthens some nets
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt
