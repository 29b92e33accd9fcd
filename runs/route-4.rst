route-4: straight via stacks at the upper clock pins
====================================================

The layout of commit 465a2ff is that of route-3 with two changes. Every pin of
an upper clock net gets a straight via stack to met3 before detailed routing,
and the nets that come out with met1 or met2 wire are stacked and routed again
(see :doc:`rule-1`). The delay cells at the root of ``axil_clk`` now stop one
cell short of the mean of ``clk`` instead of one past it.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - rule-1 breaches
     - 277 on 165 nets
     - 0
   * - setup WNS, ss_100C_1v60, func and bist
     - +0.605 ns
     - +1.028 ns
   * - setup WNS, ss_100C_1v60, shift
     - +2.275 ns
     - +1.530 ns
   * - hold WNS, ss_100C_1v60 and ff_n40C_1v95
     - +0.555 ns, +0.068 ns
     - +0.550 ns, +0.139 ns
   * - clk latency at the slow corner, least to most, and mean
     - 2.61 to 2.94 ns, 2.79 ns
     - 2.62 to 2.97 ns, 2.81 ns
   * - axil_clk latency, delay cells at its root
     - 2.98 to 2.99 ns, 4
     - 2.50 to 2.51 ns, 3
   * - worst clock-pin slew, ss, and tt cells on ss parasitics
     - 0.21 ns, 127 ps
     - 0.22 ns, 135 ps
   * - logic cells, area
     - 39,167, 461,708 um2
     - 39,285, 459,914 um2
   * - signal wire
     - 2,183,954 um
     - 2,210,419 um
   * - global-route overflow
     - none on the real capacity, 53 gcell edges over the reduced
     - none on the real capacity, 83 gcell edges over the reduced
   * - router violations, check_wiring faults
     - 0, not run
     - 0, 0

The stacking rounds, from the log of the detailed route::

   Stacked vias at 1513 pins of 165 upper clock nets
   Round 1: 49 upper clock nets with met1 or met2 wire
   Round 2: 12 upper clock nets with met1 or met2 wire
   Round 3: 5 upper clock nets with met1 or met2 wire
     with 14 clock nets that cross their pins
   Round 4: 3 upper clock nets with met1 or met2 wire
     with 10 clock nets that cross their pins
   Round 5: 1 upper clock nets with met1 or met2 wire
     moved u_csr.g_config\[3\].g_byte\[0\].g_used.u_gate.u_cell to 1658300 1153280
     with 1 clock nets that cross their pins
   Round 6: 0 upper clock nets with met1 or met2 wire

Worst paths, from the flow's routed timing::

   func, bist  setup ss +1.028  u_engine.gen_bank[3].u_port1.product[0] -> u_engine.u_tree.channel_east[19]
   shift       setup ss +1.530  rst_n -> u_capture.u_ram0.u_checker.fail1_q (the 12.5 ns bound on the reset)
   all modes   hold  ff +0.139  s_axil_wdata[24] -> u_axil.wdata_q[24]
   all modes   hold  ss +0.550  u_rst_axil.stage_q[1] -> u_axil.rvalid_q

The latencies in the table are the arrivals at every clock pin of the flat
timer. The project's clock report, which ``make signoff`` runs, gives
2.546 to 2.967 ns on ``clk`` (mean 2.811 ns) and 2.504 to 2.513 ns on
``axil_clk`` for the same database. The latest ``clk`` sink is a register behind a copy of the linearizer's pipeline
gate, at 2.97 ns: port 0.16, trunk 0.29, root 0.25, six tree levels 1.77 and
the gate 0.50 ns. The moved gate drives its eight registers over 38 um more
wire, within the slew limit.

What to try next if a margin shrank: for the insertion delay, see
:doc:`clock-tree`; if more stacks were lost, let the cell moves start from the
third round.
