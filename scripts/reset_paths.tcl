# AXI4-Lite reset path slack

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set report_dir [setting RESET_REPORT_DIR build/checks/reset_paths]
set corner [setting RESET_CORNER ""]
set mode [setting RESET_MODE ""]
set slack_floor [setting RESET_SLACK_FLOOR 0.0]
file mkdir $report_dir

# Time each mode and corner in a session of its own
# A second corner read into the same session would be timed with the first one's delays.
if {$corner eq ""} {
  set failed 0
  set sessions 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(RESET_CORNER) $corner
      set ::env(RESET_MODE) $mode
      set log_file $report_dir/reset_paths_${mode}_$corner.log
      puts "reset_paths: timing $mode at the $corner corner, log in $log_file"
      set log [open $log_file w]
      set session [open |[list [info nameofexecutable] -threads 4 -exit [info script] 2>@1] r]
      set done 0
      while {[gets $session line] >= 0} {
        puts $log $line
        if {[string match "reset_paths: *" $line] || [string match -nocase "*error*" $line]} {
          puts $line
        }
        if {[regexp "^reset_paths: $mode $corner done" $line]} {
          set done 1
        }
      }
      close $log
      incr sessions
      if {[catch {close $session}] || !$done} {
        puts "reset_paths: FAIL $mode at the $corner corner"
        incr failed
      }
    }
  }
  puts "reset_paths: [expr {$failed == 0 ? {PASS} : {FAIL}}] [expr {$sessions - $failed}] of $sessions sessions"
  exit [expr {$failed == 0 ? 0 : 1}]
}

# Inputs of this corner
set pdk [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/lef
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set cell_libs [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $cell_libs $corner]} {
  puts "reset_paths: no corner named $corner"
  exit 1
}
set lefs [list $platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef \
  [setting RESET_SRAM_LEF build/flow/macro/$sram.lef]]
set libs [list $pdk/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner] \
  [setting RESET_SRAM_LIB build/synth/${sram}_TT_1p8V_25C.lib]]
set def_file [setting RESET_DEF build/flow/final/saft.def]
set spef_file [setting RESET_SPEF_[string toupper $corner] build/flow/final/saft_$corner.spef]
set sdc_file constraints/$mode.sdc
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
  if {![file exists $file]} {
    puts "reset_paths: missing $file"
    exit 1
  }
}

# Read the routed layout
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
puts "reset_paths: $mode at $corner, $def_file under $sdc_file, core period [setting SAFT_CORE_PERIOD_NS 10.0] ns"

# Find the named pin of every register whose name starts as given
proc register_pins {prefix pin} {
  set found {}
  foreach cell [get_cells -quiet "[string map {[ ? ] ?} $prefix]*"] {
    if {[string first $prefix [get_full_name $cell]] != 0} {
      continue
    }
    foreach cell_pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $cell_pin lib_pin_name] eq $pin} {
        lappend found $cell_pin
      }
    }
  }
  return $found
}

set hold_stage [register_pins {u_rst_axil_resp.stage_q[1]} CLK]
set valid_clears [concat [register_pins u_axil.bvalid_q RESET_B] [register_pins u_axil.rvalid_q RESET_B]]
set hold_clears [register_pins u_rst_axil_resp.stage_q RESET_B]
if {[llength $hold_stage] != 1 || [llength $valid_clears] != 2 || [llength $hold_clears] != 2} {
  puts "reset_paths: FAIL found [llength $hold_stage] hold stage, [llength $valid_clears] valid clears,\
    [llength $hold_clears] hold clears, expected 1, 2 and 2"
  exit 1
}

# Take the worst path of each group
set failed 0
set report_file $report_dir/reset_paths_${mode}_$corner.rpt
set handle [open $report_file w]
proc judge {name from to delay} {
  upvar failed failed handle handle
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set worst ""
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set end [get_full_name [get_property $path_end endpoint]]
    dict set reached $end 1
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
  }
  if {[dict size $reached] != [llength $to]} {
    puts "reset_paths: FAIL $name reaches [dict size $reached] of [llength $to] endpoints"
    incr failed
    return
  }
  set verdict [expr {$worst >= $::slack_floor ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "reset_paths: %s %s %s %s slack %.3f ns at %s" $verdict $::mode $::corner $name $worst $worst_end]
  puts $handle [format "%s %s %s slack %.3f ns at %s" $::mode $::corner $name $worst $worst_end]
}

# Judge the hold's release at the valids and the reset bound from the pin
# In shift the hold is bypassed, so only the bound from the pin to the valids is timed there.
set pin [get_ports axil_rst_n]
if {$mode eq "func"} {
  judge "recovery hold->valids" $hold_stage $valid_clears max
  judge "removal hold->valids" $hold_stage $valid_clears min
  judge "reset bound pin->hold" $pin $hold_clears max
} else {
  judge "reset bound pin->valids" $pin $valid_clears max
}
close $handle
puts "reset_paths: $mode $corner done"
exit [expr {$failed == 0 ? 0 : 1}]
