# Detailed route preparation

source [file join [file dirname [info script]] padding.tcl]

# Find where the supply sags most
set_pdnsim_net_voltage -net vccd1 -voltage 1.8
analyze_power_grid -net vccd1 -error_file $::env(REPORTS_DIR)/grid_vccd1.rpt

# Add decap there, about a fifth of the 460 pF that the block switches in a cycle
# at 120 mW. Each cell counts its gate area at 8.4 fF per um2 of thin oxide.
insert_decap -target_cap 100.0 -net vccd1 -cells {
  sky130_fd_sc_hd__decap_12 0.056
  sky130_fd_sc_hd__decap_8 0.034
  sky130_fd_sc_hd__decap_6 0.023
  sky130_fd_sc_hd__decap_4 0.012
}
global_connect

# Hold the upper clock tree to met3 and met4 in the detailed router too
source [file join [file dirname [info script]] clock_nets.tcl]
source $::env(DETAIL_ROUTE_TOOL_TCL)

# Give the upper clock pins fixed via stacks to met3
source [file join [file dirname [info script]] clock_stacks.tcl]
