route-5: spare groups
=====================

The layout of commit 4b9c2f2 is that of route-4 with the spare groups added
ahead of detailed placement (see the plan, section Spare cells). The greedy
cover of the 6,836 placed registers gave 48 sites, and the 432 spare cells
and 48 tie cells were made legal with the rest and fixed. The rest of the
flow is unchanged, apart from one fault that the new placement reached.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - spare cells, tie cells
     - none
     - 432, 48
   * - functional cells (fill, decap and tap aside)
     - 39,285
     - 39,104
   * - farthest register from a spare group
     - no groups
     - 142.1 um
   * - setup WNS, ss_100C_1v60, func and bist
     - +1.028 ns
     - +1.008 ns
   * - setup WNS, ss_100C_1v60, shift
     - +1.530 ns
     - +1.597 ns
   * - hold WNS, ss_100C_1v60 and ff_n40C_1v95
     - +0.550 ns, +0.139 ns
     - +0.571 ns, +0.128 ns
   * - clk insertion by the clock report, least to most, and mean
     - 2.546 to 2.967 ns, 2.811 ns
     - 2.657 to 3.075 ns, 2.900 ns
   * - axil_clk insertion by the clock report
     - 2.504 to 2.513 ns
     - 2.537 to 2.554 ns
   * - upper clock nets, stacked pins
     - 165, 1,513
     - 140, 1,419
   * - global-route overflow
     - none on the real capacity, 83 gcell edges over the reduced
     - none on the real capacity, 83 gcell edges over the reduced
   * - rule breaches (1, 2, 3)
     - 0, 0, 0
     - 0, 0, 0
   * - router violations
     - 0
     - 0

The change was judged at placement and global route before detailed routing.
Detailed placement moved cells by 0.9 um on average, as in route-4, the
placed timing gave +0.743 ns in func and bist against +0.745 ns, and global
routing ended with the same overflow on the reduced capacity as route-4.

The first detailed route stopped in its seventh stacking round with a
TypeError in the wire walk. A cell move in a late round takes the wires off
every net on the cell, and the next net of the same round then had no wire
to walk. Commit 4b9c2f2 skips such a net, and its stack is laid again in the
following round. The rounds, from the log of the detailed route::

   Round 1: 55 upper clock nets with met1 or met2 wire
   Round 2: 18 upper clock nets with met1 or met2 wire
   Round 3: 4 upper clock nets with met1 or met2 wire
   Round 4: 1 upper clock nets with met1 or met2 wire
   Round 5: 4 upper clock nets with met1 or met2 wire
   Round 6: 2 upper clock nets with met1 or met2 wire
   Round 7: 3 upper clock nets with met1 or met2 wire
   Left 0 upper clock nets with met1 or met2 wire

Rounds 5 to 7 moved five upper tree inverters near the root of ``clk`` to
free R0 rows, three of them twice, by 5 to 76 um in all
(``clkbuf_4_5__f_clk_root`` the farthest). Each move takes the wires off the
neighbouring stacks, which is why the count rose again after round 4. The
last round left none, but with one round fewer the rule would have failed on
three nets. That is the thinnest part of this flow.

The insertion delay of ``clk`` grew by 0.09 ns on its mean and 0.11 ns at its
latest sink. The tree builder was given the same settings and sinks, and its
own estimate at the tree stage was 1.96 to 2.11 ns below the root against
1.85 to 2.04 ns in route-4, with less skew (150 against 187 ps). The latest
sink is a capture register between C0 and C1, 1.0 mm west of the root, behind a branch whose fourth and
fifth levels drive 0.28 and 0.37 pF (0.37 and 0.44 ns), where route-4's
latest branch had no stage over 0.36 ns. None of the moved inverters is on
that branch. The limit of 3.5 ns is met with 0.43 ns to spare. The 2.97 ns of
route-4 is not held, because the tree below the root is the builder's own
and moved with the registers' positions, and no setting was changed to win
it back.

What to try next if the insertion must come down: a tap of the trunk for
the west capture and tracker registers, which are the farthest from the root
in the middle channel.
