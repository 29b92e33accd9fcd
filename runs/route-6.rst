route-6: the first routed layout at 10 ns
=========================================

The netlist of commit 36d109b (the credit count fix of run place-4, the byte
mismatch flags of the self-test checkers and the spare groups kept near
ungated ``clk`` leaves) went through the clock tree, global and detailed
routing and the final stage on the floorplan and grid of version 1.2. The
whole layout took about 1.5 minutes on 4 threads (clock tree 17 s, global
route 10 s, detailed route 14 s). The routed timing of the flow, at both
grades:

.. code-block:: text

   route: 100 MHz: mode func corner slow setup_wns_ns 0.285 ... hold_wns_ns 0.560
   route: 100 MHz: mode func corner fast setup_wns_ns 2.456 ... hold_wns_ns 0.140
   route: 100 MHz: mode shift corner slow setup_wns_ns 3.012 ... hold_wns_ns 0.560
   route: 80 MHz: mode func corner slow setup_wns_ns 2.437 ... hold_wns_ns 0.560

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
   * - synthesized cells
     - 28,401
   * - placed cells (sign-off)
     - 41,953, of which 460 spare cells in 46 groups and 46 tie cells
   * - utilization over the core less the keep-out, placed
     - 46.9%
   * - global route overflow
     - none on the real capacity (121 tracks over the adjusted one)
   * - router violations, antennas
     - 0, 0
   * - worst setup at ss, flow's own timing
     - +0.285 ns (func, bist), +3.012 ns (shift)
   * - worst hold, flow's own timing
     - +0.560 ns (ss), +0.140 ns (ff)

At the routed stage the worst setup classes at ss were the correlator chain
(+0.413 ns in the project's own path listing, 58 endpoints under +1 ns), the
correlator products (+0.440 ns), the peak search's margins and divider
(+0.448 ns), the AXI4-Lite holding registers into the register file
(+0.524 ns), the adder tree (+0.538 ns) and the read units (+0.556 ns). The
macro read paths into the checker flags and the face registers lie above
+1 ns, and ``m_axis_tready`` into the credit count at +0.918 ns.

The spare cover took 46 sites within 70 um of a register on ungated ``clk``,
and 40 registers of the AXI4-Lite slave by the south edge lie beyond 140 um of
every allowed site, the farthest 214 um from its group. Every group lies within
100 um of an ungated leaf net, and the floorplan check passed. The whole
sign-off on this layout is run signoff-5.

Whole sign-off (signoff-5)
--------------------------

``make signoff`` on this layout (commit a7ba4fb) ended ``SIGNOFF OPEN``:
every check passed but the drop goal, which ``signoff/pending`` lists
(run ir-1). The 80 MHz checks of the same layout passed. Of the project's own
checks, the rule report failed:

.. code-block:: text

   SIGNOFF OPEN saft (not signed off): 29 passed; open: goals; ...
   figures: ... power_mw=222.17 period_ns=10 setup_slack_ns=0.43174 hold_slack_ns=0.13586 ...
   check_rules: rule 1 breach: net clknet_1_0_0_clk_root wire on met2, 0.650 um at (1388.440 1137.400) (1388.580 1138.050)
   check_rules: FAIL rule 1, 5 breaches (clock nets above the final buffer level on met3 and met4 only)
   signoff: failed: check_rules

The detailed route's seven rounds of clock stacks left three upper clock nets
with short met1 and met2 pieces at pins (``Left 3 upper clock nets with met1
or met2 wire``), which sign-off does not judge and the rule report does. The
next layout (run route-7, with the duty-cycle allowance of design review
G10) left none, and its rule report passed. The rounds stay a heuristic, as
the README says. An earlier whole run on the layout of commit 5a1b367 had
failed the crossing check, because a ``[vars]`` table above
``related_clocks`` took the clock relation into it (G8).
