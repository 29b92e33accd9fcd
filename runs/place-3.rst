place-3: trial netlist through placement
========================================

The full-size RTL with APERTURE = 16 was synthesized and placed on the
derived floorplan. Figures are from ``build/flow/reports/placed.rpt``,
``outline.rpt`` and the placement checks of each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 26,732 (26,708 without buffers and ties), 6,836 registers, 152 clock gates
   * - placed cells
     - 38,092 without 51,167 taps
   * - cell area
     - 422,131 um2 (305,603 um2 at synthesis)
   * - die
     - 3,399.40 x 2,124.32 um, core 3,390.20 x 2,113.44 um
   * - keep-out
     - 566.72 x 568.48 um at the northeast corner
   * - utilization over the core less the keep-out
     - 46.0% at the floorplan, 47.7% placed
   * - setup WNS at ss_100C_1v60
     - +0.268 ns in func and bist, +4.649 ns in shift, TNS 0
   * - unconstrained endpoints, unmatched names
     - 0 in every mode
   * - scan
     - 7 chains of 960 or 961 flops on clk, one of 102 on axil_clk
   * - scan_en tree
     - 766 buffers, 19 levels, largest fanout 49

The cells gather in the middle horizontal channel, between the two bank
rows, and in the vertical channels at the bank faces, as the plan intends
(``doc/images/placement.png``). The south strip holds only the AXI4-Lite
slave, the register file and the self-test controller. Hold, overflow and
the drop were not judged at this stage.

Sign-off checks on the placed netlist
-------------------------------------

The sign-off command was pointed at the placed DEF in a scratch copy of the
configuration, to try the checks that do not need wires before routing. All
passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size
     - 26,708 logic cells against 76,000 allowed
   * - structure
     - 7 of 7, with the four constant response bits and eight unread input bits listed
   * - crossings
     - 7 of 7, the two clocks related and timed together
   * - gatesim
     - 24 of 24, the twelve runs on the synthesized and the placed netlist
   * - equiv
     - 6 of 6, with scan_en and test_mode at 0
   * - rtl
     - 7 of 7, 510 of 21,192 compare points (multiplier products) on 20,000 random cycles
   * - placement, macros, grid
     - 4 of 4, 7 of 7, 7 of 7
