ir-1: the static drop at 100 MHz
================================

At 10 ns the workload draws 221.4 mW, against 176.0 mW at 12.5 ns, and each
macro is taken at 15.6 mW (its Liberty power of 5.6 mW and the 10 mW of the
locked limits). The first whole sign-off at 10 ns (the layout of commit
5a1b367 with the RTL of 9c171e5) found the drop over the block's share:

.. code-block:: text

   vccd1  Worstcase IR drop: 3.08e-02 V   Percentage drop: 1.71 %
   vssd1  Worstcase IR drop: 2.79e-02 V   Percentage drop: 1.55 %
   goals  fail ir_drop_pct: 1.7121 (at most 1.5)

The 2% limit holds, the block's 1.5% does not. The worst node on both rails is
the macro of bank B5, in the middle of the north row.

Where the drop lies
-------------------

``make ir-estimate`` solves the same grid with the instance power of that
run. Fed at the nearest via of each met5 pin's strap, it gave 30.59 and
27.78 mV on the routed layout, within 0.3 mV of sign-off. With the cells'
power set to zero the macros alone gave 29.3 mV at B5, and the cells alone
gave 7.0 mV at most, in the middle channel. The drop is the macros'.

Around B5 the logic in the vertical channels sat at 6 to 9 mV, and B5 at
29 mV. The grid generator keeps only one strap of each pair of neighbouring
vccd1 and vssd1 bars, which are 3.4 um apart, so each macro is joined to
each rail through one bar, at the top for vccd1 and at the bottom for vssd1
in the north row. The strap over that bar meets the core's met4 only in the
channels beside the macro. The solver feeds a macro at one node in the middle
of its bar, so the macro's 8.7 mA crosses 208 um of 1.6 um met5 from each
channel, about 1.85 ohm, or 16 mV.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - vccd1
     - vssd1
     - how judged
   * - the grid of version 1.2 (met4 pairs every 7 reserved-track steps, 12.88 um)
     - 1.71% (30.8 mV)
     - 1.55% (27.9 mV)
     - sign-off
   * - the via array between each bar and its strap split into tiles of 16 cuts, every cut kept
     - 1.68% (30.24 mV)
     - 1.52% (27.35 mV)
     - estimate at placement, unchanged to 0.01 mV
   * - met4 pairs every 6 steps (11.04 um), 17% more met4 straps
     - 1.68% (30.2 mV)
     - 1.48% (26.6 mV)
     - sign-off, power and ir only, on the routed layout of 9c171e5

The tiles changed nothing, which shows that the solver feeds a macro at one
node whatever the vias are. Denser met4 lowered the worst node by 0.6 mV and
would take one met4 track in seven from the signals, so the grid stays as in
version 1.2.

What remains
------------

The drop at the macros is set by the met5 strap over each bar, which the
boundary of version 1.2 freezes, because the chip runs its own met5 beside
the block's straps (design review G1). A second strap per bar, or one of
3.2 um, would halve the 16 mV along the bar and bring the worst node to about
23 mV (1.3%), a figure worked out by hand and not run. Either change adds or
widens met5 straps, moves the abstract's supply pins and needs the chip's met5
moved beside them.

The macro power behind the figure is not the one that the requirements
assume. They give 8 mW for each SRAM macro at 80 MHz, 10 mW at 100 MHz, and
the locked limits set ``macro_mw`` to 10 mW, which the sign-off's power
analysis adds to the macro's own Liberty power (5.6 mW on the workload). Each
macro therefore counts 15.6 mW, 56% more than the requirements assume. With
every macro at 10 mW in all (``IR_MACRO_RULE=total``), the estimate on the
routed layout of run route-6 gives 166.3 mW and a drop of 1.12% (20.2 mV) on
vccd1 and 1.10% (19.8 mV) on vssd1, within the block's 1.5%. With the
sign-off's 15.6 mW it gives 1.70% and 1.54%, as sign-off does.

``saft:goals:ir_drop_pct`` stands open in ``signoff/pending`` with both
figures, because the limit that the sign-off applies misstates the
requirements' assumption and cannot be lowered in the project's
configuration. The 2% limit of the requirements holds with either figure. The
integration notes give the chip the current of each rail at both grades.
