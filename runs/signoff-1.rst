signoff-1: first whole sign-off run
===================================

The sign-off command ran whole on the routed database of route-1
(``make signoff``), in 35 minutes with 12 cores, most of it in DRC. Every
check that judges the design passed.

::

   PASS  slack        69 of 69 items passed, 281 s
   PASS  ir           2 of 2 items passed, 704 s
   PASS  lvs          10 of 10 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 2004 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for saft: run once with --record, and commit it
   SIGNOFF FAIL saft (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The only failure was the missing record of figures. A second whole run on
the same database with ``--record`` wrote ``runs/signoff.csv`` and gave the
same figures::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A clean clone of commit f82e0f2 rebuilt the routed DEF and the final netlist
byte for byte (``make route gds``, under two minutes past placement).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ss_100C_1v60
     - +0.780 ns in func and bist, +2.283 ns in shift
   * - hold slack
     - +0.512 ns at ss_100C_1v60, +0.226 ns at tt_025C_1v80, +0.122 ns at ff_n40C_1v95
   * - clock latency, skew, port skew
     - 3.301 ns, 0.285 ns, 0.146 ns
   * - power, workload run on the routed netlist
     - 171.3 mW, of which 124.7 mW in the macros (estimate)
   * - static IR drop
     - 1.36% (24.5 mV) on the worse rail, fed at the 156 met5 pins of each rail
   * - placed cells, cell area
     - 39,530, 453,210 um2
   * - utilization over the whole core, taps and macros included
     - 46.9%
   * - signal wire
     - 2,154,070 um (met1 628,758, met2 824,548, met3 430,959, met4 269,806)
   * - mutants
     - 26 of 30 and 18 of 20 caught

The project's own checks ran after it. The scan shift through all eight
chains and the four-state reset check passed on the routed netlist, and the
clock report gave 3.452 ns on clk and 3.454 ns on axil_clk against 3.5 ns.
The rule report failed on rule 1 with 1,761 breaches (see :doc:`route-1`),
which stays in ``signoff/pending``.

Not checked: metal density (the block has no metal fill), the inside of the
SRAM macros (black boxes in DRC and LVS), and glitch power.
