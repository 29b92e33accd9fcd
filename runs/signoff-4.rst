signoff-4: whole sign-off on the patched layout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 43a8c6c in the working
build, on the patched layout of run eco-1. The 1.1 stages were up to date and
not run again. ``make signoff`` took 23 minutes with 12 cores for the
sign-off command, DRC most of it, and every check passed::

   PASS  frozen       6 of 6 items passed, 200 s
   PASS  slack        69 of 69 items passed, 203 s
   PASS  clocks       24 of 24 items passed, 255 s
   PASS  rtl          7 of 7 items passed, 396 s
   PASS  ir           2 of 2 items passed, 421 s
   PASS  lvs          10 of 10 items passed, 665 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 90 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, record

The frozen check compared the patched DEF with the routed DEF of version 1.1
and found 0 cells added, removed, moved and resized, the base layers, pins,
pin order and outline unchanged, and the clock tree unchanged but for the one
new sink that the configuration allows. It counted 45 rerouted nets. The
equivalence check proved the patched netlist equal to the 1.2 netlist, and
the RTL check to the 1.2 RTL, with 216 compare points of the linearizer's
multiplier resting on random cycles, as the check notes. The new
faults check planted the seven bugs of the HELD logic, and the bench caught
each. The record check wrote ``runs/signoff.csv`` anew, because the setup
slack and the counts of the 1.2 netlist moved. An earlier whole run on the
same layout, made before the bench knew HELD, had failed only where the bench
runs (the bench, coverage, mutants, gate-level simulation, power and the
drop), and passed every layout check.

The project's own checks ran on the same layout and netlist::

   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   eco_paths: ss_100C_1v60 setup worst 0.983 ns at spare_g02_flop/D in func
   eco_paths: ss_100C_1v60 hold worst 1.044 ns at spare_g02_flop/SCD in func
   eco_paths: tt_025C_1v80 setup worst 4.080 ns at spare_g02_flop/D in func
   eco_paths: tt_025C_1v80 hold worst 0.484 ns at spare_g02_flop/SCD in func
   eco_paths: ff_n40C_1v95 setup worst 5.275 ns at spare_g02_flop/D in func
   eco_paths: ff_n40C_1v95 hold worst 0.283 ns at spare_g02_flop/SCD in func
   clock_report: PASS clk insertion delay 2.658 to 3.077 ns (mean 2.901) over 6755 sinks, within 3.50 ns
   clock_report: PASS axil_clk insertion delay 2.537 to 2.554 ns (mean 2.544) over 102 sinks, within 3.50 ns
   scan_shift: PASS (chain 3 of 963 flops, the other clk chains of 962, chain 7 of 102)
   xcheck: PASS, 11 control outputs known after reset
   select_check: PASS
   select_paths: PASS slow setup worst slack 5.096 ns at u_window.u_bank7.u_macro/din0[4] over 530 endpoints
   select_paths: PASS fast hold worst slack 0.683 ns at u_window.u_bank5.u_macro/addr0[5] over 530 endpoints
   signoff: every check passed

The patched paths, in func at each corner (``eco_paths``, from the sign-off's
own timing, in ns). bist gives the same figures, and shift the same hold
with more setup (+22.358 ns at the flag's D pin at ss). The flag's D pin is reached
from ``s_axis_tvalid`` for setup and from the flag itself for hold, the chain
link into the flag from ``u_csr.column_count_q[15]``, the link out of it
reaches the config register that followed, and the read data registers of
bits 1 and 3 are reached from the slave's ``write_q`` for setup and from
themselves for hold.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - flag D
     - +0.983
     - +4.080
     - +5.275
     - +1.192
     - +0.557
     - +0.321
   * - flag SCD
     - +10.498
     - +11.331
     - +11.645
     - +1.044
     - +0.484
     - +0.283
   * - SCD of the next chain register
     - +10.354
     - +11.219
     - +11.552
     - +1.103
     - +0.555
     - +0.346
   * - read data bit 1
     - +1.510
     - +6.625
     - +8.761
     - +1.164
     - +0.548
     - +0.317
   * - read data bit 3
     - +1.785
     - +7.040
     - +8.935
     - +1.177
     - +0.557
     - +0.325

The flag's flop sees the clock at 2.863 ns at the slow corner, against 2.728
to 3.058 ns (mean 2.873 ns) for every ``clk`` sink, with 84 ps of slew at its
pin, where the worst ``clk`` sink has 199 ps. The typical corner gives 54 ps
against the worst 118 ps, which the clocks check holds to 150 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (version 1.1)
     - signoff-4 (version 1.2)
   * - setup slack, ss_100C_1v60
     - +1.182 ns (func, bist), +1.497 ns (shift)
     - +0.983 ns (func, bist), +1.496 ns (shift)
   * - hold slack, ss, tt and ff
     - +0.563, +0.255, +0.127 ns
     - +0.563, +0.255, +0.128 ns
   * - clock latency (mean), skew, port skew
     - 2.871, 0.330, 0.140 ns
     - 2.873, 0.330, 0.140 ns
   * - worst clock-pin slew at the typical corner
     - 118 ps
     - 118 ps
   * - power on the workload, of it in the macros
     - 176.0 mW, 124.7 mW (estimate)
     - 176.0 mW, 124.7 mW (estimate)
   * - static IR drop, worse rail
     - 1.37% (24.6 mV), estimate
     - 1.37% (24.6 mV), estimate
   * - timed endpoints
     - 53,193
     - 53,202
   * - signal wire
     - 2,190,220 um
     - 2,193,309 um
   * - synthesized cells of files.synth
     - 26,887 (1.1)
     - 26,940 (1.2, which the layout does not use)
   * - placed cells
     - 39,584: 39,104 functional, 432 spare, 48 tie
     - the same, 15 of the spares used

The worst setup path is the new one from ``s_axis_tvalid`` to the flag, 0.2 ns
below the worst path of version 1.1. Nothing failed. The SRAM arcs, the power
and the drop rest on the macro's typical view and are estimates.
