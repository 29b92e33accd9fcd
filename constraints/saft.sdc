# Linville-SAFT constraints

# Periods
# The core period is that of the speed grade, 10 ns (100 MHz) unless the caller sets
# SAFT_CORE_PERIOD_NS, which the 80 MHz grade sets to 12.5. axil_clk is divided by two
# from the core clock on the chip.
if {[info exists ::env(SAFT_CORE_PERIOD_NS)]} {
    set grade_period $::env(SAFT_CORE_PERIOD_NS)
} else {
    set grade_period 10.0
}
if {$saft_mode eq "shift"} {
    set core_period 50.0
    set axil_period 50.0
} else {
    set core_period $grade_period
    set axil_period [expr {2.0 * $grade_period}]
}

# Setup uncertainty is 3% of the period, but never below 0.375 ns on clk and 0.75 ns on
# axil_clk, the figures of the 80 MHz grade, which the 100 MHz grade keeps.
set core_uncertainty [expr {max(0.03 * $core_period, 0.375)}]
set axil_uncertainty [expr {max(0.03 * $axil_period, 0.75)}]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-Lite clock
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup $axil_uncertainty [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Allow the core clock's duty cycle 2% of the period each way. The macros launch
# their read data from the falling edge, so every read path into a face register,
# a capture buffer register or a checker flag has half a period, which a late
# falling edge shortens.
set duty_allowance [expr {0.02 * $core_period}]
set_clock_uncertainty -setup [expr {$core_uncertainty + $duty_allowance}] -fall_from [get_clocks clk] -rise_to [get_clocks clk]

# Add the 0.25 ns that the chip may skew axil_clk against clk at the block's ports, on
# top of the capturing clock's own uncertainty.
set port_skew 0.25
set_clock_uncertainty -setup [expr {$axil_uncertainty + $port_skew}] -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup [expr {$core_uncertainty + $port_skew}] -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks axil_clk] -to [get_clocks clk]

# Mode
if {$saft_mode eq "shift"} {
    # Hold test_mode high: scan mode bypasses both reset synchronizers and opens the
    # scan_out gates.
    set_case_analysis 1 [get_ports test_mode]
    # Hold scan_en high: the scan flops take SCD and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$saft_mode ne "flow"} {
    # Hold test_mode low: the reset synchronizers are in use and scan_out is held at 0.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en low: the scan flops take D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}
if {$saft_mode eq "func" || $saft_mode eq "bist"} {
    # Hold scan_in low outside shift. No flop takes SCD while scan_en is low, but the
    # sky130 scan flops check SCD against the clock whatever SCE holds.
    set_case_analysis 0 [get_ports scan_in*]
}

# The flow leaves the self-test select free, so that placement and repair see the
# functional and the self-test paths into the macros together.
# Neither mode below times the select through the multiplexers, so at the first edge
# after a self-test starts or ends each macro pin may take its value under either
# select. That is safe because every port is then deselected under both values when a
# test ends, and under the new value when one starts. The bank accesses left under the
# old value at a start are harmless, because the test writes every word before reading
# it, the flush keeps the read data out of every pixel, and bist_check stays low for
# the two cycles in which that data passes the checkers' byte flags. At that first
# edge the checker flops take only data read before the switch, and the sticky bits
# are cleared at a start and hold at an end.
# select_tb asserts this at every switch on the RTL and the netlists, and the flow,
# which times the select, records its setup and hold slack at ss and ff on the routed
# layout (select_paths).
if {$saft_mode eq "func"} {
    # Hold the self-test select low: the units own both ports of every macro, and the
    # self-test multiplexers in front of the macros pass only functional paths.
    set_case_analysis 0 [get_pins u_mbist.bist_sel_q*/Q]
} elseif {$saft_mode eq "bist"} {
    # Hold the self-test select high: the controller owns both ports of every macro,
    # which is the only traffic while a self-test runs.
    set_case_analysis 1 [get_pins u_mbist.bist_sel_q*/Q]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold every net to 0.5 ns of slew, the SRAM view's own default limit. The flow reads a
# copy of that view without its 0.04 ns limit on the address and mask pins, which no
# cell can drive, so this limit is the one that those pins are held to.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% each way, because its kit gives only a typical view.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk]
set axil_ports [at_mean_arrival axil_clk]

if {$saft_mode eq "shift"} {
    set sample_budget 20.0
    set image_budget 20.0
    set axil_budget 20.0
    set status_budget 20.0
} else {
    set sample_budget 5.0
    set image_budget 5.6
    set axil_budget 12.5
    set status_budget 6.25
}

# Sample stream
set sample_inputs [get_ports -filter "direction == input" s_axis_*]
set sample_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_ports -max $sample_budget $sample_inputs
set_input_delay {*}$core_ports -min 0.0 $sample_inputs
set_output_delay {*}$core_ports -max $sample_budget $sample_outputs
set_output_delay {*}$core_ports -min 0.0 $sample_outputs

# Image stream
set image_inputs [get_ports -filter "direction == input" m_axis_*]
set image_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core_ports -max $image_budget $image_inputs
set_input_delay {*}$core_ports -min 0.0 $image_inputs
set_output_delay {*}$core_ports -max $image_budget $image_outputs
set_output_delay {*}$core_ports -min 0.0 $image_outputs

# AXI4-Lite
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_ports -max $axil_budget $axil_inputs
set_input_delay {*}$axil_ports -min 0.0 $axil_inputs
set_output_delay {*}$axil_ports -max $axil_budget $axil_outputs
set_output_delay {*}$axil_ports -min 0.0 $axil_outputs

# Self-test status
set status_outputs [get_ports mbist_*]
set_output_delay {*}$core_ports -max $status_budget $status_outputs
set_output_delay {*}$core_ports -min 0.0 $status_outputs

# Scan chains
# Give the scan ports 40% of their chain's period, which is the 20 ns budget of shift.
# The flow times them at the functional periods, so that it repairs hold on the paths
# from scan_in as well.
if {$saft_mode eq "shift" || $saft_mode eq "flow"} {
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$core_ports -max [expr {0.4 * $core_period}] $core_scan_in
    set_input_delay {*}$core_ports -min 0.0 $core_scan_in
    set_output_delay {*}$core_ports -max [expr {0.4 * $core_period}] $core_scan_out
    set_output_delay {*}$core_ports -min 0.0 $core_scan_out
    set_input_delay {*}$axil_ports -max [expr {0.4 * $axil_period}] [get_ports {scan_in[7]}]
    set_input_delay {*}$axil_ports -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$axil_ports -max [expr {0.4 * $axil_period}] [get_ports {scan_out[7]}]
    set_output_delay {*}$axil_ports -min 0.0 [get_ports {scan_out[7]}]
}

# Test controls
# The flow leaves test_mode and scan_en free, with the scan ports' budget, so that
# placement and repair see the functional paths, the shift paths and the reset
# bypass together, and give scan_en a buffer tree. Sign-off times each mode with
# both held.
if {$saft_mode eq "flow"} {
    set_input_delay {*}$core_ports -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_ports -min 0.0 [get_ports {scan_en test_mode}]

    # Leave out the path from test_mode through the scan_out gate to scan_out[7].
    # Its port budgets take 12 ns of the 10 ns between a clk edge and the next
    # axil_clk edge, so it misses by 4 ns in every layout and the repair, which
    # goes by the worst path, judged its changes by it. test_mode is held in every
    # mode that sign-off times, where the path does not exist.
    set_false_path -setup -from [get_ports test_mode] -to [get_ports {scan_out[7]}]
}

# Resets
set_input_delay {*}$core_ports 0.0 [get_ports rst_n]
set_input_delay {*}$axil_ports 0.0 [get_ports axil_rst_n]

# Bound both resets to one functional core period, and to 12.5 ns in shift, the bound
# that the chip is given for every grade. The flow leaves test_mode free, so its reset
# paths include the bypass to every register and take the shift bound.
if {$saft_mode eq "shift" || $saft_mode eq "flow"} {
    set reset_bound 12.5
} else {
    set reset_bound $grade_period
}

# Bound the core reset and drop its hold check. It is asynchronous to both clocks and
# clears the core reset synchronizer directly, or in shift mode every core register
# through the test_mode bypass.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the AXI4-Lite reset and drop its hold check. It is asynchronous to both clocks
# and enters a two-flop synchronizer, or in shift mode every AXI4-Lite register through
# the test_mode bypass.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
