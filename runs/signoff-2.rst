signoff-2: whole sign-off on route-4
====================================

The sign-off command ran whole, with ``--record``, on the layout of commit
465a2ff, built from a clean clone (``make gds``, the same routed DEF and netlist
byte for byte as the working build). It took 21 minutes with 12 cores, DRC
most of it, and every check passed::

   PASS  slack        69 of 69 items passed, 184 s
   PASS  clocks       24 of 24 items passed, 256 s
   PASS  ir           2 of 2 items passed, 411 s
   PASS  lvs          10 of 10 items passed, 678 s
   PASS  drc          3 of 3 items passed, 1243 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone, whose parent folder holds
no copy of the locked limits; CI compares them on every landing. The record
check wrote ``runs/signoff.csv``, which later runs are held to within 2%.

The project's own checks ran on the same database and netlist::

   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock  sinks  min_ns  mean_ns  max_ns  limit_ns  worst sink
   clk  6754  2.546  2.811  2.967  3.50  u_linearizer.request_odd$_DFF_P_/CLK
   axil_clk  102  2.504  2.508  2.513  3.50  u_axil.araddr_q[1]$_DFFE_PP_/CLK
   scan_shift: PASS (16 passed; chains 0 to 6 of 962 flops on clk, chain 7 of 102 on axil_clk)
   xcheck: PASS, 11 control outputs known after reset

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-1)
     - signoff-2 (route-4)
   * - setup slack, ss_100C_1v60
     - +0.780 ns
     - +1.086 ns (func, bist), +1.466 ns (shift)
   * - hold slack, ss, tt and ff
     - +0.512, +0.226, +0.122 ns
     - +0.524, +0.243, +0.129 ns
   * - clock latency (mean), skew, port skew
     - 3.301, 0.285, 0.146 ns
     - 2.793, 0.297, 0.128 ns
   * - worst clock-pin slew at the typical corner
     - not recorded
     - 121 ps
   * - power on the workload, of it in the macros
     - 171.3 mW, 124.7 mW (estimate)
     - 177.1 mW, 124.7 mW (estimate)
   * - static IR drop, worse rail
     - 1.36% (24.5 mV)
     - 1.37% (24.6 mV), estimate
   * - placed cells, cell area
     - 39,530, 453,210 um2
     - 39,295, 459,939 um2
   * - utilization over the whole core, taps and macros included
     - 46.9%
     - 47.0%
   * - signal wire
     - 2,154,070 um
     - 2,209,916 um
   * - rule-1 breaches
     - 1,761
     - 0
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Worst path of each mode at each corner, from the run's own timing reports::

   func  ss  setup +1.086  u_window.u_bank3.u_macro -> u_window.u_bank3.u_checker.fail1_q
   func  ss  hold  +0.524  u_rst_axil.stage_q[1] -> u_axil.rvalid_q
   func  ff  setup +4.020  u_capture.u_ram1.u_macro -> u_capture.u_ram1.u_checker.fail0_q
   func  ff  hold  +0.129  u_linearizer.u_sqrt.stage_q[5][13] -> u_linearizer.u_sqrt.stage_q[6][13]
   bist  ss  setup +1.086  u_window.u_bank3.u_macro -> u_window.u_bank3.u_checker.fail1_q
   bist  ss  hold  +0.524  u_rst_axil.stage_q[1] -> u_axil.rvalid_q
   bist  ff  setup +4.020  u_capture.u_ram1.u_macro -> u_capture.u_ram1.u_checker.fail0_q
   bist  ff  hold  +0.129  u_linearizer.u_sqrt.stage_q[5][13] -> u_linearizer.u_sqrt.stage_q[6][13]
   shift ss  setup +1.466  rst_n -> u_capture.u_ram0.u_checker.fail1_q (the 12.5 ns bound on the reset)
   shift ss  hold  +0.536  u_linearizer.flight_fraction[14] -> u_capture.gen_metadata[1].tuser[2]
   shift ff  setup +8.329  rst_n -> u_capture.u_ram0.u_checker.fail1_q
   shift ff  hold  +0.129  u_linearizer.u_sqrt.stage_q[5][13] -> u_linearizer.u_sqrt.stage_q[6][13]

The worst setup path of the functional modes now starts at a macro, whose
timing rests on its typical view, so its slack is an estimate. The gate-level
testbench on the routed netlist printed ``FIGURE column_cycles 384`` in its
workload runs and ``FIGURE mbist_cycles 5129`` in its self-test runs.

What to try next if a margin shrank: hold at the fast corner (+0.129 ns) is
the thinnest; the flow repairs hold with a margin of 0.15 ns at both corners,
and raising it to 0.2 ns would buy more at the cost of buffers. The rest is in
:doc:`route-4`.

Not checked: metal density (the block has no metal fill), the inside of the
SRAM macros (black boxes in DRC and LVS), and glitch power.
