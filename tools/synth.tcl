# Synthesis of saft

# Arguments: output folder, SDC, SRAM Liberty, then the RTL files
lassign $argv out_dir sdc_file sram_lib
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Libraries
# Read the slow corner first, since it sets the units and the timing of the netlist.
read_liberty -dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*} \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Settings
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Design
read_rtl -top saft {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every clock gate, also those whose enable synthesis proves constant.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq "sky130_fd_sc_hd__sdlclkp_4"} { lappend clock_gates $cell }
}
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Build
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_self_check > $out_dir/self_check.txt

# Count cells
set total 0
set macros 0
set buffers 0
set ties 0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell liberty_cell]
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $master is_buffer]} {
        incr buffers
    } elseif {[string match *__conb_* [get_property $cell ref_name]]} {
        incr ties
    }
}
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} { incr registers }
}
set logic [expr {$total - $macros - $buffers - $ties}]
set counts [open $out_dir/counts.txt w]
puts $counts "synth: $total cells, $logic logic cells without $buffers buffers and $ties ties, $registers registers, $macros macros"
puts $counts "synth: [llength $clock_gates] clock gates, worst slack [format %.3f [worst_slack -max]] ns on unbuffered nets"
close $counts

write_netlist $out_dir/saft.v
