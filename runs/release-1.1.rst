release-1.1: release run of version 1.1
=======================================

Version 1.1 was released from commit 09e995e. A clean clone of that commit ran
the three steps below in turn, with nothing else built beforehand, on 15
cores. The routed DEF came out byte for byte as in runs route-5 and
signoff-3.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``
     - 21 min 57 s
     - SIGNOFF PASS, 30 checks, and every project check passed
   * - ``signoff run signoff/saft.toml --release``
     - 18 min 56 s
     - SIGNOFF PASS, 30 checks
   * - ``make views``
     - 47 s
     - 15 views written, the abstract's access check and its self-test passed, and the rule report passed on the layout and the abstract

Last lines of ``make signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock_report: PASS clk insertion delay 2.657 to 3.075 ns (mean 2.900) over 6754 sinks, within 3.50 ns
   clock_report: PASS axil_clk insertion delay 2.537 to 2.554 ns (mean 2.544) over 102 sinks, within 3.50 ns
   scan_shift: PASS
   xcheck: PASS, 11 control outputs known after reset (netlist /work/rel11/build/flow/final/saft.v)
   select_check: PASS
   select_paths: PASS slow setup worst slack 5.097 ns at u_window.u_bank7.u_macro/din0[4] over 530 endpoints
   select_paths: PASS slow hold worst slack 1.975 ns at u_window.u_bank5.u_macro/addr0[5] over 530 endpoints
   select_paths: PASS fast setup worst slack 9.662 ns at u_window.u_bank3.u_macro/din0[19] over 530 endpoints
   select_paths: PASS fast hold worst slack 0.683 ns at u_window.u_bank5.u_macro/addr0[5] over 530 endpoints
   signoff: every check passed

Last lines of ``signoff run signoff/saft.toml --release``::

   PASS  lvs          10 of 10 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_column_cycles=384 bench_mbist_cycles=5129 synth_cells=26887 die_area_um2=7.2214e+06
     core_area_um2=7.165e+06 cell_area_um2=4.6544e+05 wire_length_um=2.1902e+06 power_mw=175.96 period_ns=12.5
     setup_slack_ns=1.1823 hold_slack_ns=0.12743 timed_endpoints=53193 exceptions=11 excepted_endpoints=1792
     max_delays_ns=12.5
   SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults

Last lines of ``make views``::

   views: wrote /work/rel11/build/views/saft.lef, 0.20 MB, 216 signal pins (208 with antenna figures), 156 supply shapes, 2419 cover shapes, 15 s
   views: PASS access (every signal pin reachable from outside the block on its own layer)
   views: PASS tracks (every free stretch of a reserved met4 track open over its full width)
   views: PASS supply (met5 shapes are supply pins only)
   views: self-test PASS, two bad copies in /work/rel11/build/checks/abstract
   views: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   views: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   views: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   views: PASS abstract rule 3, 0 breaches (every fourth met4 track outside the macros free of obstructions and pins of the abstract)
   views: PASS abstract keep-out, 0 breaches (northeast keep-out free of obstructions and pins of the abstract on every layer)
   views: PASS abstract outline, 0 breaches (overlap shape of the abstract over the block less the keep-out)

The views are those that the README lists, 15 files in ``build/views``: the
GDS, the DEF, the netlist, the cover abstract, the pin order, SPEF and
Liberty at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80, the SDC of each mode
and the rule report. The record of version 1.0 counted 16 views for the same
list of 15 files. The figures of the slow and fast timing views that rest on
the SRAM's typical Liberty view are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - version 1.0 (signoff-2, release-1.0)
     - version 1.1 (signoff-3, release-1.1)
   * - setup slack, ss_100C_1v60
     - +1.086 ns (func, bist), +1.466 ns (shift)
     - +1.182 ns (func, bist), +1.497 ns (shift)
   * - hold slack, ss, tt and ff
     - +0.524, +0.243, +0.129 ns
     - +0.563, +0.255, +0.127 ns
   * - clock insertion at ss by the clock report, clk least to most (mean), axil_clk most
     - 2.546 to 2.967 ns (2.811 ns), 2.513 ns
     - 2.657 to 3.075 ns (2.900 ns), 2.554 ns
   * - clock skew, port skew
     - 0.297, 0.128 ns
     - 0.330, 0.140 ns
   * - static IR drop, worse rail (estimate)
     - 1.37% (24.6 mV)
     - 1.37% (24.6 mV), within the block's 1.5% share
   * - power on the workload (estimate)
     - 177.1 mW
     - 176.0 mW
   * - placed cells: functional, spare, spare tie
     - 39,295, none, none
     - 39,104, 432, 48
   * - LEF abstract
     - 137 MB, every shape as drawn
     - 0.20 MB cover abstract, access checked
   * - rule breaches (1, 2, 3), on the layout and the abstract
     - 0, 0, 0
     - 0, 0, 0
   * - self-test select switch
     - untimed in sign-off, no assertion
     - condition asserted at RTL and on the routed netlist, flow slack +5.097 / +1.975 ns (ss), +9.662 / +0.683 ns (ff)
   * - CI (``.ci/run`` on a clean clone, empty HOME)
     - 282 s
     - 302 s, with the release build running beside it

Version 1.0 stays buildable from its tag ``v1.0`` (commit f29561f). A clean
clone of that tag ran ``make gds`` in 1 min 32 s, and its routed DEF came out
byte for byte as in run route-4 (SHA-256 35b24389...). Its whole sign-off was
not run again here.

Two sign-off checks were new to this release: the goal on the block's 1.5%
share of the drop limit, and, among the project's own checks, the select
check and the slack of the select paths. The lock check compared the limits
with the locked copy and the record check held every figure to
``runs/signoff.csv`` of run signoff-3 within 2%.

Not checked: metal density (the block has no metal fill), the inside of the
SRAM macros (black boxes in DRC and LVS), and glitch power. The latest clock
sink (3.075 ns) and the fast-corner hold (+0.127 ns) are the two margins of
version 1.0 that this release did not hold, both within their limits.
