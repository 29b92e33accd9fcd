signoff-3: whole sign-off on route-5
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit b780fd0 in the working
build. It rebuilt the layout of route-5 from synthesis, because the
constraints' comments had changed, and the routed DEF came out byte for byte
as before. The sign-off command took 22 minutes with 12 cores, DRC most of
it, and every check passed::

   PASS  slack        69 of 69 items passed, 170 s
   PASS  clocks       24 of 24 items passed, 237 s
   PASS  ir           2 of 2 items passed, 391 s
   PASS  lvs          10 of 10 items passed, 609 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier whole run on the same layout, made before the drop goal and the
documents of this release were written, had also passed (29 checks, its
figures within 2% of those of signoff-2); it first showed that no check needs
an entry for the spare cells. The fourth goal is new: it holds the block's static drop to its 1.5% share of
the 2% limit. The record check wrote ``runs/signoff.csv``, to which later runs
are held within 2%. The spare cells needed no entry in the configuration.
Equivalence, the RTL check, the structure check, gate-level simulation, LVS,
the clocks check and the placement check took them as they are.

The project's own checks ran on the same database and netlist::

   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock_report: PASS clk insertion delay 2.657 to 3.075 ns (mean 2.900) over 6754 sinks, within 3.50 ns
   clock_report: PASS axil_clk insertion delay 2.537 to 2.554 ns (mean 2.544) over 102 sinks, within 3.50 ns
   scan_shift: PASS (chains 0 to 6 of 962 flops on clk, chain 7 of 102 on axil_clk)
   xcheck: PASS, 11 control outputs known after reset
   select_check: PASS (3 rising and 3 falling switches, 16 reads and 1 write under the old select, 5 plants caught)
   select_paths: PASS slow setup worst slack 5.097 ns at u_window.u_bank7.u_macro/din0[4] over 530 endpoints
   select_paths: PASS slow hold worst slack 1.975 ns at u_window.u_bank5.u_macro/addr0[5] over 530 endpoints
   select_paths: PASS fast setup worst slack 9.662 ns at u_window.u_bank3.u_macro/din0[19] over 530 endpoints
   select_paths: PASS fast hold worst slack 0.683 ns at u_window.u_bank5.u_macro/addr0[5] over 530 endpoints
   signoff: every check passed

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-4)
     - signoff-3 (route-5)
   * - setup slack, ss_100C_1v60
     - +1.086 ns (func, bist), +1.466 ns (shift)
     - +1.182 ns (func, bist), +1.497 ns (shift)
   * - hold slack, ss, tt and ff
     - +0.524, +0.243, +0.129 ns
     - +0.563, +0.255, +0.127 ns
   * - clock latency (mean), skew, port skew
     - 2.793, 0.297, 0.128 ns
     - 2.871, 0.330, 0.140 ns
   * - worst clock-pin slew at the typical corner
     - 121 ps
     - 118 ps
   * - power on the workload, of it in the macros
     - 177.1 mW, 124.7 mW (estimate)
     - 176.0 mW, 124.7 mW (estimate)
   * - static IR drop, worse rail
     - 1.37% (24.6 mV), estimate
     - 1.37% (24.6 mV), estimate
   * - placed cells
     - 39,295
     - 39,584: 39,104 functional, 432 spare, 48 tie
   * - cell area
     - 459,939 um2
     - 465,443 um2
   * - utilization over the whole core, taps and macros included
     - 47.0%
     - 47.1%
   * - signal wire
     - 2,209,916 um
     - 2,190,222 um
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Worst path of each mode at each corner, from the run's own timing reports::

   func  ss  setup +1.182  u_tracker.product[61] -> u_tracker.chain[94]
   func  ss  hold  +0.563  u_tracker.product[17] -> u_tracker.chain[17]
   func  ff  setup +4.074  u_capture.u_ram1.u_macro -> u_capture.u_ram1.u_checker.fail0_q
   func  ff  hold  +0.127  u_tracker.chain[83] -> u_tracker.product[59]
   bist  ss  setup +1.182  u_tracker.product[61] -> u_tracker.chain[94]
   bist  ss  hold  +0.563  u_tracker.product[17] -> u_tracker.chain[17]
   bist  ff  setup +4.074  u_capture.u_ram1.u_macro -> u_capture.u_ram1.u_checker.fail0_q
   bist  ff  hold  +0.127  u_tracker.chain[83] -> u_tracker.product[59]
   shift ss  setup +1.497  rst_n -> u_linearizer.setup_count[3] (the 12.5 ns bound on the reset)
   shift ss  hold  +0.563  u_tracker.product[17] -> u_tracker.chain[17]
   shift ff  setup +8.291  rst_n -> u_linearizer.setup_count[3]
   shift ff  hold  +0.127  u_tracker.chain[83] -> u_tracker.product[59]

The worst setup path of the functional modes is now the correlator's
transposed chain in the tracker, which does not rest on the macro view. In
signoff-2 it was a macro read path at +1.086 ns. The gate-level testbench
on the routed netlist printed ``FIGURE column_cycles 384`` in its workload
runs and ``FIGURE mbist_cycles 5129`` in its self-test runs.

What moved against version 1.0: the latest clock sink by +0.11 ns and the
clock skew by +0.03 ns, both with the tree (see :doc:`route-5`), the port
skew by +0.012 ns, and hold at the fast corner by -2 ps. Every other margin
held or grew. Hold at the fast corner (+0.127 ns) is still the thinnest; the flow
repairs hold with a margin of 0.15 ns at both corners.

Not checked: metal density (the block has no metal fill), the inside of the
SRAM macros (black boxes in DRC and LVS), and glitch power.
