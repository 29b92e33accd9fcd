power-2: the layouts of version 1.4 on the way to 200 mW
========================================================

Run power-1 ranked the fixes by the breakdown of 1.3.1's 223.6 mW. This run
records the layouts that took them one at a time, each routed by the flow
and judged by the sign-off's own power and drop checks (``signoff run
signoff/saft.toml --only power,ir``) on the workload at 100 MHz. A routed
layout takes about two minutes here, so every idea was judged routed, not at
placement. The estimate before routing (``make power-estimate``) was
calibrated on the 1.3.1 layout only: 223.35 mW at the clock tree, 225.21 mW
at global route and 223.48 mW routed against the sign-off's 223.58 mW, and a
drop of 1.436% / 1.452% against 1.446% / 1.458%.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - power (mW)
     - clock / sequential / combinational / macro (mW)
     - drop, worst rail
     - setup at ss, func (flow)
   * - 1.3.1 (run signoff-7)
     - 9d6191b
     - 223.58
     - 25.46 / 24.61 / 17.66 / 155.86
     - 1.46%
     - +0.261 (sign-off)
   * - macro port clock gates, 278 ties
     - 7bee085
     - 197.11
     - 24.55 / 24.66 / 18.24 / 129.66
     - 1.27%
     - +0.260
   * - the same with the downsizing step (trial copy)
     - 960a5d3
     - 195.91
     - 24.54 / 24.55 / 17.21 / 129.66
     - not run
     - +0.257
   * - gates, downsizing, fixed clock stacks, 184 ties
     - 07fd62a
     - 195.59
     - 24.31 / 24.54 / 17.13 / 129.62
     - 1.29% (23.2 mV)
     - +0.016
   * - with the register gates and held multiplier inputs
     - 35cb850
     - 188.83
     - 22.94 / 19.97 / 16.30 / 129.62
     - 1.28% (23.1 mV)
     - +0.066

Macro port clock gates
----------------------

The workload clocks each bank port in 52.8 to 56.9% of its 27,586 cycles and
each capture port in 33.4 to 54.3% (``scripts/gate_check.py`` on the RTL), so
the macros' own power fell from 55.86 to 29.66 mW, 26.2 mW in all, more than
the plan's 19 mW for a line of continuous columns because the workload holds
about 5,700 cycles before the first column. The 20 macro pins arrive 2.862 to
3.119 ns at the tree step against a register mean of 2.961 ns. The first
layout met setup by +0.260 ns in the flow, but the clock-layer repair left 5
nets with met1 or met2 wire; run rule-2 has that cause and its fix.

Downsizing
----------

The layout tool's own power recovery saved nothing worth keeping. After the
post-tree repair with a setup margin of 0.6 ns its table showed no resized
cell, yet the routed layout came out at -0.010 ns of setup and 197.07 mW, so
it changed something that it did not report. With a margin of 0.0 ns it
resized 4,543 cells (2,823 up, 1,720 down) for 0.57 mW and left setup at
-0.024 ns after routing. On the global routes, with a
margin of 0.15 ns, it took its changes back (``RSZ-9930 The repair is taken
back (WNS 0.153, TNS 0.0, area +0.0%)``), and so it did with the other
options tried. ``flow/downsize.tcl`` therefore steps cells one drive size
down itself, on the global routes after the flow's repair, where setup keeps
0.15 ns at ss, hold keeps 0.15 ns at ff and every net stays under 0.35 ns of
slew, and takes a swap back where one breaks after its nets are routed again.
On the final layout it swapped 6,925 cells, most of them inv_4 to inv_2 (688),
inv_6 to inv_4 (663), inv_2 to inv_1 (652) and sdfxtp_2 to sdfxtp_1 (624).
Taking out repair buffers did not pay: all 6,044 with slack to spare saved
1.08 mW at ss but left setup at -4.4 ns and 17,595 limit violations.

Met4 ties
---------

With the gates the drop had room, so the ties were estimated at placement
with ``make ir-estimate`` and the instance power of the gated layout, whose
sign-off figure (1.27%) lay 0.1 point above its estimate (1.176%).

.. list-table::
   :header-rows: 1

   * - ties in the macro rows
     - estimate vccd1 / vssd1
     - met4 tracks left to global routing
   * - 278, three a period (1.3.1)
     - 1.176% / 1.166%
     - 199,775
   * - 184, one a period for each net
     - 1.238% / 1.166%
     - 215,225
   * - none
     - 1.404% / 1.226%
     - 256,226 (run ir-2)

The layout keeps 184 ties, whose drop of 1.29% (sign-off, commit 07fd62a)
meets the goal of 1.40%, and they take 16% of the met4 capacity where 278 took
22%. Without ties vccd1 would end near 1.50%.

Register gates and held inputs
------------------------------

Synthesis gives 203 clock gates, against 172 with the macro gates alone, and
941 gate copies after the split into groups of 8 registers within 40 um. The
ungated registers fell from 2,916 to 2,028 and their power from 15.16 to
10.44 mW, and the sequential power from 24.54 to 19.97 mW. The engine's
multiplier inputs no longer change in cycles without a read, which took the
logic of ``u_engine`` from 6.25 to 4.98 mW. Standard-cell area fell to
460,532 um2, 2.7% under 1.3.1. The gates take the place of the enable
multiplexers of 904 registers, and on the first gated layout the downsizing
took 3.4% off the logic area.

The final breakdown by unit, from ``scripts/power_breakdown.py`` on the
sign-off run of commit 35cb850 (mW):

.. code-block:: text

   unit          macro limits  macro Liberty  clock tree  clock gates  registers  logic   total
   u_window             80.00          24.70        1.46         0.49       1.10   3.24  110.99
   u_capture            20.00           4.93        0.75         0.06       0.93   1.36   28.04
   u_engine              0.00           0.00        3.48         2.99       7.28   4.98   18.73
   u_tracker             0.00           0.00        2.60         1.32       4.50   4.41   12.83
   u_linearizer          0.00           0.00        1.70         1.61       4.46   1.28    9.05
   u_output              0.00           0.00        0.93         0.29       0.72   0.70    2.65
   flow                  0.00           0.00        3.80         0.00       0.00   0.09    3.89
   total               100.00          29.62       15.80         7.14      19.96  16.30  188.83

Setup after routing was +0.016 ns on the layout of commit 07fd62a, on a
correlator adder path of the tracker (``u_tracker.chain[193]`` to
``chain[239]``, 9.1 ns of logic), and +0.066 ns with the register gates. Both
are the flow's figures. The whole sign-off of the final layout is run
release-1.4.

Not checked here: every figure rests on the typical view of the SRAM and on
the 10 mW a macro of the locked limits, so all are estimates. The power
estimate before routing was not run on the layouts of this record.
