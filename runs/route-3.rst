route-3: clock pins on met4
===========================

The layout of route-2 kept a met2 wire on each net from a clock pin to its
first cell, because the router draws a met2 pin's own layer over it, and the
first manufacturability rule allows no met1 or met2 wire on those nets. At
commit 226070d both clock pins stand on met4 at the south edge, on the tracks
halfway between two reserved ones, and everything else is as in route-2.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - setup WNS, ss_100C_1v60, func and bist
     - +0.269 ns
     - +0.605 ns
   * - setup WNS, ss_100C_1v60, shift
     - +0.544 ns
     - +2.275 ns
   * - hold WNS, ss_100C_1v60 and ff_n40C_1v95
     - +0.536 ns, +0.137 ns
     - +0.555 ns, +0.068 ns
   * - clk latency at the slow corner, least to most, and mean
     - 2.57 to 2.98 ns, 2.82 ns
     - 2.61 to 2.94 ns, 2.79 ns
   * - axil_clk latency
     - 2.53 to 2.56 ns
     - 2.98 to 2.99 ns
   * - worst clock-pin slew, ss, and tt cells on ss parasitics
     - 131 ps at tt
     - 0.21 ns, 127 ps
   * - clock gates
     - 897
     - 877
   * - rule-1 breaches, of them on the port nets
     - 220, 2
     - 277, 0
   * - logic cells, area
     - 39,149, 453,530 um2
     - 39,167, 461,708 um2
   * - signal wire
     - 2,202,472 um
     - 2,183,954 um
   * - global-route overflow
     - none on the real capacity, 121 gcell edges over the reduced
     - none on the real capacity, 53 gcell edges over the reduced
   * - router violations
     - 0
     - 0

Worst paths, from the flow's routed timing::

   func, bist  setup ss +0.605  u_tracker.best[0] -> u_tracker.margin_right[23]
   shift       setup ss +2.275  rst_n -> u_csr.g_config[10] value register (the 12.5 ns bound on the reset)
   all modes   hold  ff +0.068  u_csr.rdata_q[18] -> u_axil.rdata_q[18] (clk to axil_clk)
   all modes   hold  ss +0.555  u_linearizer.flight_fraction[16] -> u_linearizer.lin_tuser[11]

The ports' nets now carry no breach. The other breaches moved with the
placement, which the new pins changed (see :doc:`rule-1`). The ``axil_clk``
tree took four delay cells where route-2 took three and now ends 0.19 ns
after the mean of ``clk``, which leaves the crossing from the register
file's read data into the AXI4-Lite slave with the smallest hold margin,
+0.068 ns at the fast corner.

What to try next if a margin shrank: for hold at the crossing, stop the
delay cells of ``axil_clk`` one cell short of the mean of ``clk`` instead of
past it; for setup, as in :doc:`route-2`.
