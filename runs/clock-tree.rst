clock-tree: trial trees on the frozen floorplan
===============================================

Run route-1 met the 3.5 ns limit on insertion delay by 48 ps, with a tree of
up to 17 levels of clkinv_8 and clkinv_16 rooted at a pin in the middle of
the west edge. Its deepest paths ran through a clock gate at the lowest level
and a tree of up to five more levels under it, and its macro clock pins came
as late as 3.64 ns. These trials were built on the placement of the frozen
floorplan, with ``clk`` on the south edge, and judged at placement or on the
routed database at the slow corner with the 5% late derate. They ran on
scripts between commits 2245ea4 and 4b18a5e, and only the last was kept.

.. list-table::
   :header-rows: 1

   * - trial
     - latest clk sink (ns)
     - mean (ns)
     - finding
   * - clkbuf_16 and clkbuf_8 below a clkbuf_16 trunk
     - 6.06
     - 4.32
     - a two-stage clock buffer takes 0.45 to 0.55 ns a level at the slow corner, twice an inverter
   * - clkinv_8 and clkinv_16, a tree under every gate
     - 4.23
     - 3.12
     - the builder hangs each gate at the lowest level, and a gate with registers across the die gets five more levels under it
   * - gates climbed up the tree by their delay, by script
     - 4.35 to 6.56
     - 3.36 to 4.11
     - gates and macro buffers hung on upper nets loaded them, and the whole tree slowed
   * - gates copied per 12 registers within 60 um, clusters of 32 within 100 um
     - 2.97 (placed), 3.02 (routed)
     - 2.80
     - the gates drive their groups alone; 24 clock pins reached 160 ps of slew at the typical corner in the whole run at 75e9b69
   * - gates copied per 8 registers within 40 um, clkinv_8 allowed
     - 3.24 to 3.30
     - 2.69 to 2.88
     - the builder put a clkinv_8 on a 0.36 pF branch to the west edge (0.59 ns of slew), 0.3 ns late
   * - as above, clkinv_16 alone (kept, run route-2)
     - 2.95 (placed), 2.98 (routed)
     - 2.82
     - worst typical-corner clock slew 131 ps

The whole sign-off run on the layout of commit 75e9b69 (gates copied per 12
registers) passed every check but two::

   FAIL  clocks       21 of 24 items passed, 342 s
           fail slew/func/tt_025C_1v80: 160.21 ps (at most 150), u_tracker.chain[246]$_DFF_P_/CLK; 24 of 6836 pins over
   FAIL  record       16 of 17 items passed, 0 s
           fail timed_endpoints: 52362, recorded as 51030 (within 1.02e+03)
   SIGNOFF FAIL saft (not signed off): 27 passed; failed: clocks, record

The slew failure led to groups of eight, which the gate drives at 121 ps in
run signoff-2, and the record failure to a new record with ``--record`` once
the layout had settled. DRC and LVS passed in that run with the moved met3
tracks.

Moving the trunk's own buffer out and letting the builder drive the trunk from
the pin changed nothing (3.024 ns), because the builder then adds a stage of
its own. A looser slew aim of 0.25 ns at the slow corner shortened the tree
by about 0.1 ns but let the gated clock pins exceed 150 ps at the typical
corner, so the aim stays at 0.2 ns.

What limits the delay now: a sink at the west edge is about 1.5 mm east-west
and 1.2 mm north-south from the pin, and the builder needs 6 to 9 inverter
levels of 0.15 to 0.36 ns to reach it within the slew aim, with the gate's
0.4 ns on top for gated registers. If the margin shrank, the next step is a
tree of our own above the builder's clusters, a balanced binary tree of
clkinv_16 at the centroids of recursively halved sink groups, which needs
fewer levels on the long branches.
