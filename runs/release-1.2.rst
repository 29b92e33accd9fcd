release-1.2: release run of version 1.2
=======================================

Version 1.2 was released from commit f42010e. A clean clone of that commit ran
the three steps below in turn, with nothing else built beforehand, on 15
cores. ``make signoff`` rebuilt the layout of version 1.1 from rtl/ with the
RTL patch taken back, and its routed DEF came out byte for byte as in run
route-5 (sha256 34f9f24c). The patched DEF came out byte for byte as in runs
eco-1 and signoff-4 (sha256 8f6589e6).

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``
     - 24 min 11 s
     - SIGNOFF PASS, 32 checks, and every project check passed
   * - ``signoff run signoff/saft.toml --release``
     - 20 min 40 s
     - SIGNOFF PASS, 32 checks
   * - ``make views``
     - 46 s
     - 15 views written, the abstract's access check and its self-test passed, and the rule report passed on the layout and the abstract

Last lines of ``make signoff``::

   PASS  frozen       6 of 6 items passed, 189 s
   PASS  slack        69 of 69 items passed, 190 s
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 79 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS saft: 32 passed; not applicable: rebuilt, levels
   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   eco_paths: ss_100C_1v60 setup worst 0.983 ns at spare_g02_flop/D in func
   eco_paths: ff_n40C_1v95 hold worst 0.283 ns at spare_g02_flop/SCD in func
   clock_report: PASS clk insertion delay 2.658 to 3.077 ns (mean 2.901) over 6755 sinks, within 3.50 ns
   clock_report: PASS axil_clk insertion delay 2.537 to 2.554 ns (mean 2.544) over 102 sinks, within 3.50 ns
   scan_shift: PASS trace, chain 3 on clk, 963 flops, 0 on the falling edge, not inverting
   scan_shift: PASS
   xcheck: PASS, 11 control outputs known after reset (netlist /work/rel12/build/eco/final/saft.v)
   select_check: PASS
   select_paths: PASS slow setup worst slack 5.096 ns at u_window.u_bank7.u_macro/din0[4] over 530 endpoints
   select_paths: PASS fast hold worst slack 0.683 ns at u_window.u_bank5.u_macro/addr0[5] over 530 endpoints
   signoff: every check passed

Last lines of ``signoff run signoff/saft.toml --release``::

   PASS  lvs          10 of 10 items passed, 667 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 53 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_column_cycles=384 bench_mbist_cycles=5129 synth_cells=26940 die_area_um2=7.2214e+06
     core_area_um2=7.165e+06 cell_area_um2=4.6544e+05 wire_length_um=2.1933e+06 power_mw=175.97 period_ns=12.5
     setup_slack_ns=0.98307 hold_slack_ns=0.12773 timed_endpoints=53202 exceptions=11 excepted_endpoints=1794
     max_delays_ns=12.5
   SIGNOFF PASS saft: 32 passed; not applicable: rebuilt, levels

Last lines of ``make views``::

   views: wrote /work/rel12/build/views/saft.lef, 0.20 MB, 216 signal pins (208 with antenna figures), 156 supply shapes, 2419 cover shapes, 16 s
   views: PASS access (every signal pin reachable from outside the block on its own layer)
   views: PASS tracks (every free stretch of a reserved met4 track open over its full width)
   views: PASS supply (met5 shapes are supply pins only)
   views: self-test PASS, two bad copies in /work/rel12/build/checks/abstract
   views: PASS, 216 signal pins with access, 2052 free stretches open, 156 supply shapes on met5, 5 s
   views: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   views: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   views: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   views: PASS abstract rule 3, 0 breaches (every fourth met4 track outside the macros free of obstructions and pins of the abstract)
   views: PASS abstract keep-out, 0 breaches (northeast keep-out free of obstructions and pins of the abstract on every layer)
   views: PASS abstract outline, 0 breaches (overlap shape of the abstract over the block less the keep-out)

The views are the 15 files that the README lists. The abstract
``saft.lef`` and the pin order ``saft_pins.txt`` are byte for byte those that
the same step wrote from the layout of run route-5, by a comparison of the
files, because the
patch lies behind the first cell of every pin and under the abstract's
covers. The three timing views changed: in the slow view the setup time of
``s_axis_tvalid`` rose from -1.14 to +3.10 ns for the fastest input slew,
the arcs of ``s_axis_tready`` moved by up to 61 ps, because its register now
drives one more gate, and every other arc by 3.5 ps at most (a comparison of
the two views, pin by pin). The figures of the timing
views that rest on the SRAM's typical Liberty view are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - version 1.1 (release-1.1)
     - version 1.2 (release-1.2)
   * - ID
     - 0x5AF70100
     - 0x5AF70102
   * - setup slack, ss_100C_1v60
     - +1.182 ns (func, bist), +1.497 ns (shift)
     - +0.983 ns (func, bist), +1.496 ns (shift)
   * - hold slack, ss, tt and ff
     - +0.563, +0.255, +0.127 ns
     - +0.563, +0.255, +0.128 ns
   * - worst patched path, setup at ss and hold at ff
     - n/a
     - +0.983 ns (``s_axis_tvalid`` to the flag), +0.283 ns (chain link into the flag)
   * - clk insertion, least to most, and mean (clock report)
     - 2.657 to 3.075 ns, 2.900 ns
     - 2.658 to 3.077 ns, 2.901 ns
   * - skew, port skew, worst clock-pin slew at tt
     - 0.330 ns, 0.140 ns, 118 ps
     - 0.330 ns, 0.140 ns, 118 ps
   * - the flag's clock pin at ss: arrival, slew
     - n/a
     - 2.863 ns (sinks 2.728 to 3.058 ns), 84 ps
   * - power on the workload, IR drop
     - 176.0 mW, 1.37% (estimates)
     - 176.0 mW, 1.37% (estimates)
   * - cells added, removed, moved, resized against 1.1
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted, signal wire
     - n/a, 2,190,220 um
     - 45, 2,193,309 um
   * - spare cells used
     - 0 of 432
     - 15 of 432, in 11 of 48 groups
   * - scan chains
     - 0 to 6 of 962, 7 of 102
     - 3 of 963, the rest as before
   * - column throughput, self-test
     - 384, 5,129 cycles
     - 384, 5,129 cycles
   * - sign-off checks passed
     - 30
     - 32 (frozen and faults added)
   * - ``make signoff``, ``--release``, ``make views``
     - 21 min 57 s, 18 min 56 s, 47 s
     - 24 min 11 s, 20 min 40 s, 46 s

``signoff/pending`` is empty. CI (``.ci/run`` on a clean clone with an empty
HOME) passed in 5 min 47 s at commit 43a8c6c, the last commit before the
release that changed what CI builds.
