ir-2: wider macro bars and met4 ties
====================================

Version 1.3 was released with a static drop of 1.71% on vccd1 and 1.55% on
vssd1 at 100 MHz, over the block's 1.5% share (run signoff-6). Run ir-1 had
tried tiled bar vias and denser met4. This run brings the drop within the
share on met4 alone, with the met5 straps and their pins of version 1.2.

Where the drop lies
-------------------

The drop analysis ties each macro to the grid at one node, in the middle of
the bar that carries its met5 strap. Each rail reaches a macro through one of
its two bars, and only the strap above that bar feeds it. For vccd1, the rail
with the larger drop, the 8.7 mA of the macro run 208 um along that strap and
along the met4 of its via array to the channels beside the macro.
In the drop analysis of the release layout this gave 11 mV at bank B5, on top
of 19.5 mV at the cells of the north margin above it. The margin itself is fed along met5 straps of 1.6 um from
the west edge and the keep-out, and through the met4 of the channels between
the banks.

The SRAM's abstract leaves little room on met4. Besides the bars, it
obstructs thin strips 0.62 and 3.70 um from each short edge and everything
from 7.10 um inwards, so no met4 wire reaches either bar from outside. A
strapped bar can be widened to 2.14 um, at the 0.40 um wide-metal spacing that
the router takes from the macro's obstructions. A first form of the script
that kept 0.30 um (not kept) left 30 spacing faults in detailed routing.

The additions
-------------

* ``flow/macro_bars.tcl`` splits the via array under each strapped bar into
  tiles of four cuts, since the analysis takes an array as one via at its
  centre and the widened bar would meet the strap there alone. It then widens
  the bar on met4 up to the macro's obstructions.
* ``flow/grid_ties.tcl`` adds met4 ties in free strap places between the
  reserved tracks, in the channels of the two macro rows, joined to the met5
  straps of their net and to nothing below. vccd1 takes two places in each
  25.76 um period and vssd1 one: 278 ties.

Placed everywhere, by a form of the script that is not kept, the ties left 56
breaches of rule 1, most of them in the channel between the rows, where the
upper clock tree runs. In trials on the release
database, with the additions applied by a script that is not kept, the ties
outside the macro rows lowered the worst drop by at most 0.4 mV. They stand
in the rows alone.
Global routing then counts 199,775 met4 resources against 256,226.

The first routed layout with the additions, built from commit 9d6191b with
the flow constraints of the commit before 06640bd, missed setup by 0.720 ns at the
hyperbola steppers of the read units, and the clock-layer repair stopped at 6
upper clock nets with met1 or met2 wire:

.. code-block:: text

   u_engine.gen_bank[1].u_port0.decision[10]$_DFF_P_/D   11.88   12.60   -0.72 (VIOLATED)
   u_engine.gen_bank[0].u_port1.decision[10]$_DFF_P_/D   11.87   12.42   -0.55 (VIOLATED)
   u_engine.gen_bank[5].u_port0.decision[9]$_DFF_P_/D    12.06   12.60   -0.54 (VIOLATED)

The stepper's seven full adders were ``fa_2`` after placement and ``fa_1``
after the repair at global routing. That repair keeps a round or takes it
back by the worst path, and the worst path of the flow's constraints was
``test_mode`` to ``scan_out[7]`` at -4.6 ns, a port-to-port path whose budgets
take 12 ns of the 10 ns between a ``clk`` edge and the next ``axil_clk`` edge.
In the release the round happened to be taken back. The flow's constraints now
leave that one path out (design review G16), and the same grid, placed and
routed anew, met setup with no clock net left on met1 or met2.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release (signoff-6)
     - first layout with the additions
     - signoff-7
   * - drop at 10 ns, vccd1
     - 1.71% (30.8 mV)
     - 1.45% (26.0 mV)
     - 1.45% (26.0 mV)
   * - drop at 10 ns, vssd1
     - 1.55% (27.9 mV)
     - 1.46% (26.2 mV)
     - 1.46% (26.2 mV)
   * - power at 10 ns
     - 223.4 mW
     - 222.0 mW
     - 223.6 mW
   * - setup at ss, func (flow's route checks)
     - +0.184 ns
     - -0.720 ns, 66 ends
     - +0.104 ns
   * - upper clock nets with met1 or met2 wire
     - 0
     - 6
     - 0

The drop of the first layout comes from ``signoff run --only power,ir``, and
that of signoff-7 from the whole sign-off. The margin is 1.0 mV on vccd1 and
0.8 mV on vssd1, so a later layout can lose it: ``make ir-estimate`` gives the
drop of a placed layout, within about 1 mV of sign-off here (1.39% and 1.38%
at placement, low by the buffers that later stages add).
