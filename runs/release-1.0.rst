release-1.0: release run of version 1.0
=======================================

Version 1.0 was released from commit f29561f. A clean clone of that commit ran
the three steps below in turn, with nothing else built beforehand, on 15
cores. The routed DEF came out byte for byte as in run route-4.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``
     - 21 min 42 s
     - SIGNOFF PASS, 30 checks, and every project check passed
   * - ``signoff run signoff/saft.toml --release``
     - 19 min 45 s
     - SIGNOFF PASS, 30 checks
   * - ``make views``
     - 1 min 5 s
     - 16 views written, the rule report passed on the layout and the abstract

Last lines of ``make signoff``::

   SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock_report: PASS clk insertion delay 2.546 to 2.967 ns (mean 2.811) over 6754 sinks, within 3.50 ns
   clock_report: PASS axil_clk insertion delay 2.504 to 2.513 ns (mean 2.508) over 102 sinks, within 3.50 ns
   scan_shift: PASS
   xcheck: PASS, 11 control outputs known after reset (netlist /work/rel/build/flow/final/saft.v)
   signoff: every check passed

Last lines of ``signoff run signoff/saft.toml --release``::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_column_cycles=384 bench_mbist_cycles=5129 synth_cells=26887 die_area_um2=7.2214e+06
     core_area_um2=7.165e+06 cell_area_um2=4.5994e+05 wire_length_um=2.2099e+06 power_mw=177.05 period_ns=12.5
     setup_slack_ns=1.0858 hold_slack_ns=0.12853 timed_endpoints=53205 exceptions=11 excepted_endpoints=1792
     max_delays_ns=12.5
   SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults

Last lines of ``make views``::

   views: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   views: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   views: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   views: PASS abstract rule 3, 0 breaches (every fourth met4 track outside the macros free of obstructions and pins of the abstract)
   views: PASS abstract keep-out, 0 breaches (northeast keep-out free of obstructions and pins of the abstract on every layer)
   views: PASS abstract outline, 0 breaches (overlap shape of the abstract over the block less the keep-out)

The views are those that the README lists, in ``build/views``: the GDS
(114 MB), the DEF (107 MB), the netlist, the LEF abstract (137 MB, every
shape as drawn), the pin order, SPEF and Liberty at ss_100C_1v60,
ff_n40C_1v95 and tt_025C_1v80, the SDC of each mode and the rule report. The
figures of the slow and fast timing views that rest on the SRAM's typical
Liberty view are estimates.

In this release the lock check compared the limits with the locked copy and
the record check held every figure to ``runs/signoff.csv`` of run signoff-2
within 2%, both passing, where signoff-2 itself had written the record and had
no lock to compare. Not checked: metal density, the inside of the SRAM
macros, and glitch power.
