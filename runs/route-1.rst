route-1: first routed database and GDS
======================================

The placed design of place-3 was taken through the clock tree, repair,
global and detailed routing, decap and filler insertion, extraction, the GDS
merge and the hand-off views. Every stage past placement took about three
minutes in all, with less than 1 GB of memory.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ss_100C_1v60
     - +0.771 ns in func and bist, +2.188 ns in shift, TNS 0 (sign-off's slack check +0.780 ns)
   * - hold WNS
     - +0.509 ns at ss_100C_1v60, +0.057 ns at ff_n40C_1v95 (sign-off's slack check +0.122 ns)
   * - global-route overflow
     - none on the real capacity; 82 gcell edges over the reduced capacity, busiest 104%
   * - router violations
     - 0
   * - antenna violations
     - 0 after repair, with 36 diodes
   * - cells
     - 39,494 without 51,167 taps, 2,605 decap cells and the fillers, 453,120 um2 of logic
   * - signal wire
     - 2,154,505 um
   * - insertion delay, ss_100C_1v60
     - clk 2.210 to 3.452 ns (mean 3.219), axil_clk 3.445 to 3.454 ns, limit 3.5 ns

The partial sign-off run ``--only slack,electrical,clocks`` passed 28 of 28
electrical items, 69 of 69 slack items and 24 of 24 clock items, with a mean
latency of 3.165 ns on clk and 3.301 ns on axil_clk, 0.285 ns of skew and
0.146 ns of port skew. An earlier run of the same checks had failed the slew
limit on 1,243 pins of the scan_en net and found the scan_out ports
unbuffered. The flow SDC holds scan_en by case analysis, so repair did not
see that net; the post-tree hook now leaves scan_en and test_mode free, and
scan_out gets a buffer at each port.

Clock tree
----------

The insertion delay is about 3.2 ns against the 2.5 ns of the plan, and
axil_clk's 3.45 ns stands close to the 3.5 ns limit, because axil_clk is
delayed at its root to meet clk's mean. The tree builder's latency moved by
up to 0.5 ns between placements, so the settings were chosen over about
fifteen trial trees by latency and clock slew. They are not proven robust.
The SRAM clock pins are hung on the register tree next to their macros and
arrive between 2.38 and 3.78 ns by the placement estimate, against a
register mean of 3.23 ns.

Manufacturability rules
-----------------------

::

   rule 1: clock nets above the final buffer level on met3 and met4 only: 1761 breaches, judged
   rule 2: one free site beside each cell with six or more signal pins: 0 breaches, judged
   rule 3: every fourth met4 track outside the macros empty: 0 breaches, judged

Holding the upper clock nets to met3 and met4 in the router removed every
long met1 and met2 run, from 2,058 breaches to 1,761. Each breach left is a
piece of met1 (206) or met2 (1,555) of at most 2.18 um where a via stack
reaches a cell pin, on 504 nets. The router cannot stack straight up,
because the met1 tracks (0.17 + 0.34 k um) and the met3 tracks
(0.34 + 0.68 j um) never meet. Shifting the met3 tracks by half a pitch
halved the count to 870 in a trial, which was not kept. Rule 1 stays open.

Metal fill is left out (USE_FILL = 0), because fill would land on the
reserved met4 tracks, and metal density is not checked.
