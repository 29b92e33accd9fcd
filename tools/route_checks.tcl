# Route checks

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Design with its slow-corner parasitics
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
puts "route_checks: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_DEF)], [llength [get_cells *]] instances"

# Count the inputs that drive nothing, which check_setup lists as untimed ends
# once the tree is built
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    lappend unread [$bterm getName]
  }
}
set untimed 0
check_setup -unconstrained_endpoints > $::env(CHECK_SETUP_REPORT)
set handle [open $::env(CHECK_SETUP_REPORT)]
regexp {There are (\d+) unconstrained endpoints} [read $handle] -> untimed
close $handle
if {$untimed == [llength $unread]} {
  set untimed_state pass
} else {
  set untimed_state fail
}
puts "route_checks: $untimed untimed ends, [llength $unread] inputs that drive nothing: [lsort -dictionary $unread]"

# Checks
check_run -note [list untimed_ends $untimed_state "$untimed untimed ends against [llength $unread] inputs that drive nothing"]
check_run -last {placement power_grid routed route_violations antennas clocked setup hold limits}

# Slack at the slow corner on extracted wires
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
