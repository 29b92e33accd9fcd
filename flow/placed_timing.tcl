# Placed timing in one mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode [file rootname [file tail $::env(MODE_SDC)]]

# Count every object query in the constraints that finds nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::all_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::all_COMMAND {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count endpoints that no constraint reaches
set check $::env(REPORTS_DIR)/placed_check_$mode.rpt
check_setup -unconstrained_endpoints > $check
set handle [open $check]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $handle] -> unconstrained
close $handle

set line [format "mode %s setup_wns_ns %.3f setup_tns_ns %.3f unconstrained %d unmatched %d" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $unconstrained [llength $::unmatched]]
puts "Placed $line"
set report [open $::env(REPORTS_DIR)/placed_timing_$mode.rpt w]
puts $report $line
foreach query $::unmatched {
  puts $report "unmatched $query"
}
close $report

# Fail on a constraint that matches nothing or an endpoint that none reaches
if {[llength $::unmatched] > 0 || $unconstrained > 0} {
  foreach query $::unmatched {
    puts "No match: $query"
  }
  utl::error FLW 961 "Mode $mode has $unconstrained unconstrained endpoints and [llength $::unmatched] queries that match nothing."
}
