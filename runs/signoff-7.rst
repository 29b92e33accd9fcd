signoff-7: the layout with the grid additions (route-8)
=======================================================

Route-8 is the layout of commit 9d6191b: the layout of version 1.3 with the
macro-bar tiles and widening and the met4 ties of run ir-2, and with the path
from ``test_mode`` to ``scan_out[7]`` left out of the flow's constraints
(design review G16). Synthesis, which reads the flow's constraints, gave
27,931 cells, 467 fewer than route-7. The clock stacks of the
detailed route left no upper clock net with met1 or met2 wire.

``make signoff`` ran on the tree of that commit with the open row of the drop
goal still in ``signoff/pending``, so the goals check failed on the row itself
and on nothing else:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 451 s
   PASS  drc          3 of 3 items passed, 1288 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/ir_drop_pct: nothing fails under the pending row saft:goals:ir_drop_pct: remove the row
   SIGNOFF FAIL saft (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL saft (not signed off): 13 passed; not run: lock, ...
   signoff: failed: signoff

The project's own checks all passed (rule report, clock report, scan shift,
four-state and select checks, select paths at both periods, floorplan). The
release run of the same commit, with the row removed, is run release-1.3.1.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (signoff-6)
     - route-8 (signoff-7)
   * - setup at ss, 10 ns (func, bist / shift)
     - +0.184 / +1.206 ns
     - +0.261 / +1.808 ns
   * - setup at ss, 12.5 ns (func, bist)
     - +2.586 ns
     - +2.555 ns
   * - hold at ss, tt, ff
     - +0.524, +0.249, +0.105 ns
     - +0.520, +0.239, +0.120 ns
   * - clock insertion on ``clk`` at ss (clock report)
     - 2.442 to 2.938 ns, mean 2.831 ns
     - 2.611 to 3.161 ns, mean 2.961 ns
   * - skew, port skew, clock slew
     - 0.229 ns, 0.125 ns, 113 ps
     - 0.287 ns, 0.161 ns, 111 ps
   * - power at 10 ns / 12.5 ns
     - 223.4 / 198.7 mW
     - 223.6 / 198.9 mW
   * - drop at 10 ns (vccd1 / vssd1)
     - 1.71% / 1.55%
     - 1.45% / 1.46%
   * - drop at 12.5 ns (worst rail)
     - 1.58%
     - 1.33%
   * - cells, synthesized / placed
     - 28,398 / 42,163
     - 27,931 / 41,538
   * - spare groups, farthest from an ungated leaf
     - 49, 70.1 um
     - 48, 67.7 um
   * - rule report
     - 0, 0, 0
     - 0, 0, 0 (182 clock nets judged)

The clock tree came out 0.22 ns deeper at its latest sink, still 0.34 ns
inside the 3.5 ns limit. The whole run took 35 min 53 s.
