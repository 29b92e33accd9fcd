place-4: the 1.2 netlist placed at 10 ns
========================================

The RTL of version 1.2 was synthesized and placed afresh at the 100 MHz grade
(commit 5a1b367): core period 10 ns, ``axil_clk`` at 20 ns, setup
uncertainty 0.375 and 0.75 ns, scan flops and clock gates in place, 5% OCV
derates, parasitics estimated from placement and ideal clocks. The floorplan,
grid and macro placement are those of version 1.2. Synthesis gave 28,262
cells (6,837 registers); the whole placement took 25 s. The endpoints were
listed from the placed database at ss_100C_1v60 in ``func`` and grouped by
unit and path class. ``bist`` gave the same worst endpoints and ``shift`` had
+3.556 ns.

.. list-table:: Endpoints below +0.5 ns, before and after the fix
   :header-rows: 1

   * - unit and path class
     - endpoints
     - worst slack (ns)
     - after the fix
   * - ``m_axis_tready`` into the output credit count (``u_output.reserved``)
     - 4 (3 failing)
     - -1.000
     - +0.501
   * - correlator products (``u_tracker.product``), from the sample register
     - 27
     - +0.152
     - +0.239
   * - correlator chain (``u_tracker.chain``), the 1.1 worst path
     - 11
     - +0.154
     - +0.470
   * - macro read data into the self-test checker flops, every macro face
     - 20
     - +0.167
     - +0.149
   * - adder tree (``u_engine.u_tree``)
     - 8
     - +0.214
     - +0.482
   * - square root (``u_linearizer.u_sqrt``)
     - 13
     - +0.268
     - +0.475
   * - AXI4-Lite holding registers into the register file
     - 2
     - +0.323
     - +0.527
   * - linearizer interpolation (``scaled_product``, ``square_sum``)
     - 2
     - +0.371
     - +0.697
   * - read units and apodization (``u_engine.gen_bank``)
     - 7
     - +0.392
     - +0.271
   * - peak search and interpolation divider (``u_tracker``)
     - 5
     - +0.425
     - +0.503

Of the other classes to look at first, the arbiter's grant lies in the read
unit class above, the reset bounds were not below +2 ns, and ``s_axis_tvalid``
to HELD had +1.823 ns, because the placer put the flag by the sample port
without help. The worst ``shift`` endpoint was the reset bound.

Only the image-stream ready failed. ``m_axis_tready`` formed ``sent``, which
the 5-bit credit count added and subtracted in the same cycle, so the port
crossed an adder. The fix (commit 9c171e5) forms both counts from registers
and lets the port select one, with the count the same in every cycle. Placed
again, setup was +0.149 ns in ``func`` and ``bist`` (+1.213 ns in ``shift``),
within 5% of the period, and the worst class became the checker flops at the
macro faces. Those flops were given byte mismatch flags in commit 76b4d03,
which moves the rest of the compare a cycle later, as design review G5 asks.

The layout went on to the clock tree and routing from there (run route-6).
The drop was estimated at placement with the 10 ns workload of the first
whole run and 10 mW a macro: 1.66% (29.9 mV) on vccd1, over the block's 1.5%
(run ir-1).
