# Self-test select path slack

# Read a setting from the environment, or take its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {passed failed} {
  puts "select_paths: [expr {$failed == 0 ? {PASS} : {FAIL}}]"
  puts "$passed passed, $failed failed"
  exit [expr {$failed == 0 ? 0 : 1}]
}

set report_dir [setting SELECT_REPORT_DIR build/checks/select_paths]
set corner [setting SELECT_CORNER ""]
file mkdir $report_dir

# Time each corner in a session of its own
# The design stays linked to the Liberty read first, so a second corner read into the
# same session would be timed with the first one's delays.
if {$corner eq ""} {
  set passed 0
  set failed 0
  foreach corner [setting SELECT_CORNERS {slow fast}] {
    set ::env(SELECT_CORNER) $corner
    set log_file $report_dir/select_paths_$corner.log
    puts "select_paths: timing the $corner corner, log in $log_file"
    set log [open $log_file w]
    set session [open |[list [info nameofexecutable] -threads 4 -exit [info script] 2>@1] r]
    set checks 0
    while {[gets $session line] >= 0} {
      puts $log $line
      if {[string match "select_paths: *" $line] || [string match -nocase "*error*" $line]} {
        puts $line
      }
      if {[regexp "^select_paths: PASS $corner (setup|hold) " $line]} {
        incr checks
      }
    }
    close $log

    # Pass a corner only on a clean exit with both checks reported
    if {[catch {close $session}] || $checks != 2} {
      puts "select_paths: FAIL the $corner corner"
      incr failed
    } else {
      incr passed
    }
  }
  unset ::env(SELECT_CORNER)
  finish $passed $failed
}

# Inputs of this corner
set pdk [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/lef
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set cell_libs [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $cell_libs $corner]} {
  puts "select_paths: no corner named $corner"
  exit 1
}
set lefs [list $platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef \
  [setting SELECT_SRAM_LEF build/flow/macro/$sram.lef]]
set libs [list $pdk/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner] \
  [setting SELECT_SRAM_LIB build/synth/${sram}_TT_1p8V_25C.lib]]
set def_file [setting SELECT_DEF build/flow/final/saft.def]
set spef_file [setting SELECT_SPEF_[string toupper $corner] build/flow/final/saft_$corner.spef]
set sdc_file [setting SELECT_SDC constraints/flow.sdc]
set report_file $report_dir/select_paths_$corner.rpt

# Refuse to time without every input
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
  if {![file exists $file]} {
    puts "select_paths: missing $file"
    exit 1
  }
}

# Read the routed layout at this corner
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file

# Read the parasitics on both sides of the constraints, as the flow's routed timing does,
# because set_load is timed wrongly until the parasitics are read after it
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
puts "select_paths: $def_file with $spef_file under $sdc_file at [file rootname [file tail [lindex $libs 0]]]"
report_parasitic_annotation

# Find the select register's clock pin
set launch [get_pins -quiet u_mbist.bist_sel_q*/CLK]
if {[llength $launch] != 1} {
  puts "select_paths: expected one clock pin of u_mbist.bist_sel_q, found [llength $launch]"
  exit 1
}
puts "select_paths: from [get_full_name $launch]"

# Collect the macro pins that the self-test multiplexers drive
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pattern {csb0 web0 addr0* din0* csb1 addr1*} {
      foreach pin [get_pins -quiet [$inst getName]/$pattern] {
        lappend macro_pins $pin
      }
    }
  }
}
puts "select_paths: [llength $macro_pins] macro pins behind the multiplexers"
if {[llength $macro_pins] == 0} {
  puts "select_paths: FAIL no macro pins found"
  exit 1
}

# Take the worst path to every pin, for setup and for hold
set lines [list "corner  check  endpoints  worst_slack_ns  worst endpoint"]
set failed 0
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from $launch -to $macro_pins -path_delay $delay \
    -group_path_count [llength $macro_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set worst_pin ""
  set reached [dict create]
  foreach path_end $ends {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    dict set reached $pin 1
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set count [dict size $reached]
  if {$count == 0} {
    puts "select_paths: FAIL $corner $check, no timed path from the select to a macro pin"
    lappend lines "$corner  $check  0  -  none"
    incr failed
    continue
  }
  lappend lines [format "%s  %s  %d  %.3f  %s" $corner $check $count $worst $worst_pin]
  if {$worst < 0.0} {
    puts [format "select_paths: FAIL %s %s worst slack %.3f ns at %s over %d endpoints" $corner $check $worst \
      $worst_pin $count]
    incr failed
  } else {
    puts [format "select_paths: PASS %s %s worst slack %.3f ns at %s over %d endpoints" $corner $check $worst \
      $worst_pin $count]
  }
  if {$count < [llength $macro_pins]} {
    puts "select_paths: FAIL $corner $check reaches $count of [llength $macro_pins] macro pins"
    incr failed
  }
}

# Write the table and the worst paths
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
report_checks -from $launch -to $macro_pins -path_delay max -format full_clock_expanded -digits 3 >> $report_file
report_checks -from $launch -to $macro_pins -path_delay min -format full_clock_expanded -digits 3 >> $report_file
puts "select_paths: table and worst paths in $report_file"
exit [expr {$failed == 0 ? 0 : 1}]
