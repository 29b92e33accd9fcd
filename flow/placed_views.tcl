# Placed views and figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fail on a cell or macro that the grid does not reach
foreach net_name {vccd1 vssd1} {
  check_power_grid -net $net_name
}

# Write the placed DEF and netlist
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

# Count cells, taps apart
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure utilization over the core less the keep-out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set core_area [expr {$core_area - double($overlap_x) * $overlap_y / $dbu / $dbu}]
  }
}

# Walk the scan_en tree through its buffers
set level [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set tree_depth 0
set tree_fanout 0
set tree_sinks 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set tree_fanout [expr {max($tree_fanout, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        incr tree_buffers
        lappend next [[lindex $outputs 0] getNet]
      } else {
        incr tree_sinks
      }
    }
  }
  if {[llength $next] > 0} {
    incr tree_depth
  }
  set level $next
}

# Time the flow constraints at the slow corner, from the placement
estimate_parasitics -placement
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Estimate congestion from a global route
set congestion $::env(REPORTS_DIR)/placed_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

set lines [list \
  "placed_cells $cells" \
  "tap_cells $taps" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "tap_area_um2 %.1f" $tap_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_less_keepout_um2 %.1f" $core_area] \
  [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  [format "utilization_with_taps_pct %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  [format "setup_wns_ns %.3f" $setup] \
  [format "setup_tns_ns %.3f" $tns] \
  "congested_gcells $overflow" \
  "scan_enable_buffers $tree_buffers" \
  "scan_enable_levels $tree_depth" \
  "scan_enable_largest_fanout $tree_fanout" \
  "scan_enable_sinks $tree_sinks"]
set report [open $::env(REPORTS_DIR)/placed.rpt w]
puts $report [join $lines "\n"]
close $report
puts "Placed design"
foreach line $lines {
  puts "  $line"
}
