route-2: frozen outline, designed clock tree, upper clock cells in R0 rows
==========================================================================

The design of commit 4b18a5e was taken from synthesis to the GDS on the frozen
outline, with ``clk`` on the south edge beside ``axil_clk``, the met3 tracks
moved onto the clock pins' met1 tracks, the flow constraints leaving
``test_mode`` and ``scan_en`` free, and the clock tree described in the plan.
Every stage from the floorplan to the GDS took under ten minutes with four
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup WNS, ss_100C_1v60, func and bist
     - +0.771 ns
     - +0.269 ns
   * - setup WNS, ss_100C_1v60, shift
     - +2.188 ns
     - +0.544 ns
   * - hold WNS, ss_100C_1v60 and ff_n40C_1v95
     - +0.509 ns, +0.057 ns
     - +0.536 ns, +0.137 ns
   * - latest clk sink at the slow corner
     - 3.452 ns (macro pin 3.64 ns)
     - 2.984 ns, macros included
   * - clk latency, least to most, and mean
     - 2.21 to 3.45 ns, 3.22 ns
     - 2.57 to 2.98 ns, 2.82 ns
   * - axil_clk latency
     - 3.445 to 3.454 ns
     - 2.53 to 2.56 ns
   * - clock gates
     - 152
     - 897 (745 copies)
   * - rule-1 breaches
     - 1,761 on 504 nets
     - 220 on 163 nets
   * - logic cells, area
     - 39,494, 453,120 um2
     - 39,149, 453,530 um2
   * - signal wire
     - 2,154,505 um
     - 2,202,472 um
   * - global-route overflow
     - none on the real capacity
     - none on the real capacity; 121 gcell edges over the reduced capacity
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Worst paths, from the flow's routed timing::

   func, bist  setup ss +0.269  u_tracker.chain[336] -> u_tracker.chain[383]
   shift       setup ss +0.544  rst_n -> u_output.skid_valid (the 12.5 ns bound on the reset)
   all modes   hold  ff +0.137  s_axil_wdata[18] -> u_axil.wdata_q[18]
   all modes   hold  ss +0.536  u_tracker.product[3] -> u_tracker.chain[3]

The setup margin fell from 0.77 to 0.27 ns. The worst path is the
correlator's sum chain (11.3 ns of logic), whose launching register gets the
clock at 2.84 ns and its capturing register at 2.56 ns, both behind copies of
the chain's gate on different branches of the tree. In shift mode
the reset bound of one functional period now binds, because the flow's
repair sees the reset bypass from placement on and no longer pads it. A
partial sign-off run on this database (``--only slack,electrical,clocks``)
passed all 121 items, with setup slack +0.470 ns and hold slack +0.133 ns by
its own extraction.

What to try next if a margin shrank: for setup, split the chain's gate by
position along the chain rather than by place alone, so that neighbouring
stages share a copy; for the insertion delay, see :doc:`clock-tree`; for rule 1, see
:doc:`rule-1`.
