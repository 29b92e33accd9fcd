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
