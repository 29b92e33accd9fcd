# Workload power estimate

# Read a setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 971 "$name is not set."
  }
  return $::env($name)
}

set stage_db [setting POWER_DB]
set parasitics [setting POWER_PARASITICS]
set saif_file [setting POWER_SAIF]
set saif_scope [setting POWER_SCOPE]
set macro_mw [setting POWER_MACRO_MW]
set report_file [setting POWER_REPORT]
set instance_file [setting POWER_INSTANCES]
if {![string is double -strict $macro_mw]} {
  utl::error FLW 972 "POWER_MACRO_MW is $macro_mw, not a number."
}
if {$parasitics ni {placement global_routing extraction}} {
  utl::error FLW 973 "POWER_PARASITICS is $parasitics, not placement, global_routing or extraction."
}

# Read the typical views and the stage's database
# Only the typical corner is loaded, so every power figure below is at tt_025C_1v80.
foreach lib [setting POWER_LIBS] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage_db
set block [ord::get_db_block]

# Read the functional constraints with propagated clocks
read_sdc [setting POWER_SDC]
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "power_estimate: clock %s period %.3f ns" [get_name $clock] [get_property $clock period]]
}

# Estimate or extract the parasitics
# The timer takes extracted parasitics only from a SPEF file, so they pass through one.
if {$parasitics eq "extraction"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file [setting POWER_RCX_RULES]
  write_spef $report_file.spef
  read_spef $report_file.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
}
puts "power_estimate: $stage_db with parasitics by $parasitics"

# Read the activity file's header
set handle [open $saif_file]
set text [read $handle]
close $handle
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $text -> scale unit]
    || ![regexp {\(DURATION\s+(\d+)\)} $text -> ticks]} {
  utl::error FLW 974 "$saif_file has no TIMESCALE or DURATION."
}
set tick_ns [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
set duration_ns [expr {$ticks * $tick_ns}]
if {$duration_ns <= 0.0} {
  utl::error FLW 975 "$saif_file covers no time."
}

# Collect the nets of the block's own scope
# The cell models are not recorded as instances, so every net is given at the
# scope of the block and its activity goes onto each pin of the net.
set path {}
set kinds {}
set nets {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    lappend kinds instance
  } elseif {$line eq "(NET"} {
    lappend kinds net
  } elseif {$line eq ")"} {
    if {[lindex $kinds end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set kinds [lrange $kinds 0 end-1]
  } elseif {[lindex $kinds end] eq "net" && [join $path /] eq $saif_scope
            && [regexp {^\((\S+)\s+(.*)\)$} $line -> name states]} {
    set t1 0
    set tc 0
    regexp {\(T1\s+(\d+)\)} $states -> t1
    regexp {\(TC\s+(\d+)\)} $states -> tc
    dict set nets [string map {\\ {}} $name] [list $tc $t1]
  }
}
unset text
if {[dict size $nets] == 0} {
  utl::error FLW 976 "$saif_file has no nets under $saif_scope."
}
puts [format "power_estimate: %d nets over %.1f us in %s" [dict size $nets] [expr {$duration_ns / 1000}] $saif_file]

# Group the pins by activity
# Density is in transitions per ns and duty in time high over the whole run.
set groups [dict create]
set simulated [dict create]
set found 0
set missing {}
foreach {name counts} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  incr found
  lassign $counts tc t1
  set key [format "%.6g %.6g" [expr {$tc / $duration_ns}] [expr {double($t1) / $ticks}]]
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    dict lappend groups $key $pin
    dict set simulated $pin [lindex $key 0]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict lappend groups "$key port" [get_ports [$bterm getName]]
    }
  }
}
puts "power_estimate: $found nets of the activity file found in the layout, [llength $missing] not"
foreach name [lrange $missing 0 9] {
  puts "power_estimate: no net $name"
}

# Annotate the pins and ports
foreach {key objects} $groups {
  lassign $key density duty kind
  if {$kind eq "port"} {
    set_power_activity -input_ports $objects -density $density -duty $duty
  } else {
    set_power_activity -pins $objects -density $density -duty $duty
  }
}

# Count the annotated pins, which must be 95% of the signal pins
# The timer gives the ideal clock's activity to every pin of the clock network ahead
# of the clock gates, whatever was set on it. Such a pin counts only where the
# workload toggles it at that rate, so a stopped or gated clock that the timer does not
# see as one is counted as missing.
set pins 0
set annotated 0
set overridden {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} {
      incr annotated
    } elseif {$origin eq "clock" && [dict exists $simulated $pin]} {
      set workload [expr {1e9 * [dict get $simulated $pin]}]
      if {abs($workload - $density) <= 0.01 * $density} {
        incr annotated
      } else {
        lappend overridden [format "%s %.4g/s in the workload" [get_full_name $pin] $workload]
      }
    }
  }
}
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power_estimate: %d of %d pins annotated (%.1f%%)" $annotated $pins $annotated_pct]
puts "power_estimate: [llength $overridden] clock pins where the ideal clock replaces the workload's activity"
foreach line [lrange $overridden 0 9] {
  puts "power_estimate: ideal clock on $line"
}
if {$annotated_pct < 95.0} {
  utl::error FLW 977 "Only $annotated of $pins pins have an activity from $saif_file."
}

# Group the cells as the power check does
# A cell with a clock on an output is clock, else a register is sequential.
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set register_cells [dict create]
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}

# Write each instance's power and add up the groups
set scene [sta::cmd_scene]
set sums [dict create]
foreach name {internal switching leakage clock sequential combinational macro} {
  dict set sums $name 0.0
}
set macros 0
set table [open $instance_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  lassign $power internal switching leakage total
  puts $table [join [list [string map {\\ {}} $name] $cell {*}$power] "\t"]
  dict set sums internal [expr {[dict get $sums internal] + $internal}]
  dict set sums switching [expr {[dict get $sums switching] + $switching}]
  dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set group macro
    incr macros
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $register_cells $name]} {
    set group sequential
  } else {
    set group combinational
  }
  dict set sums $group [expr {[dict get $sums $group] + $total}]
}
close $table

# Add the fixed power of each macro
# It goes into the macro group and the total, not into internal, switching or leakage.
set added [expr {$macros * $macro_mw / 1000.0}]
dict set sums macro [expr {[dict get $sums macro] + $added}]
set total [expr {[dict get $sums clock] + [dict get $sums sequential] + [dict get $sums combinational]
  + [dict get $sums macro]}]

# Report the figures in mW
set lines [list \
  [format "power_mw %.2f" [expr {1000 * $total}]] \
  [format "internal_power_mw %.2f" [expr {1000 * [dict get $sums internal]}]] \
  [format "switching_power_mw %.2f" [expr {1000 * [dict get $sums switching]}]] \
  [format "leakage_power_mw %.3f" [expr {1000 * [dict get $sums leakage]}]] \
  [format "clock_power_mw %.2f" [expr {1000 * [dict get $sums clock]}]] \
  [format "sequential_power_mw %.2f" [expr {1000 * [dict get $sums sequential]}]] \
  [format "combinational_power_mw %.2f" [expr {1000 * [dict get $sums combinational]}]] \
  [format "macro_power_mw %.2f" [expr {1000 * [dict get $sums macro]}]] \
  [format "macro_added_mw %.2f" [expr {1000 * $added}]] \
  [format "workload_ns %.1f" $duration_ns] \
  [format "annotated_pct %.1f" $annotated_pct] \
  "ideal_clock_pins [llength $overridden]" \
  "stage $stage_db" \
  "parasitics $parasitics"]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
foreach line $lines {
  puts "power_estimate: $line"
}

# Log the timer's own summary by group
report_power
