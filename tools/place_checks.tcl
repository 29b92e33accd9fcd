# Placement checks

set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set sram_lib $::env(SRAM_LIB)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_def $def_file
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement
puts "place_checks: [file tail $sdc_file] on [file tail $def_file], [llength [get_cells *]] instances"

# Checks
check_run -last {placement power_grid timed clocked}

# Slack at the slow corner on placement wires
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
