rule-2: clock-layer repair that converges
=========================================

The first layout with the macro port clock gates (commit 7bee085) left 5
upper clock nets with met1 or met2 wire after the seven rounds of the repair,
and 7 after twelve rounds once the downsizing trial had moved the placement a
little. The rule report failed both. Run rule-1 had found the stacks as the
fix, and they had reached 0 on the layouts of versions 1.0 to 1.3.1, but
here the count swung between 2 and 8 from round to round.

Cause
-----

The pieces left were met1 or met2 jogs of 0.3 to 2 um at the input pins of
clkinv_16 tree cells and at the CLK pins of the gates, where the router had
taken up the stack and entered the pin its own way. It took them up for two
reasons.

- The stack could not start with a via on the pin's met1, because the LEF
  splits that met1 into thin rectangles and no single one holds a cut, so
  every stack began with a contact on li1. At the CLK pin of sdlclkp_4 that
  contact stands 0.025 um off the cell's own contact, and the two overlap,
  which the router counts as a cut short. At the input of clkinv_16 the
  contact and the via above it touch the pin on both li1 and met1, a loop
  through the cell. With every old stack fixed, a trial route reported 967
  cut shorts, one at each gate, and 1,457 loops.
- The stacks were routed wire, so the router removed any stack that it
  counted a violation at or wanted the place of. After the first route 66
  nets had such pieces, 40 of them at gate CLK pins.

The repair made it worse. From its fifth round it moved cells to free rows,
and each move took the wire off every net on the cell, so those nets were
routed again without stacks. The moves fell on root cells, some four times.

Fix
---

``flow/clock_stacks.tcl`` now checks each access point against the union of
the pin's shapes. A pin with met1 gets a via on that met1 and no contact,
which gives the input of clkinv_16 four points and the CLK pin of sdlclkp_4
two, and a pin with li1 alone keeps its contact. Every stack is fixed wire.
``flow/detail_route_post.tcl`` takes up a net that still has met1 or met2
wire, stacks it on the next access point and routes it again, for up to four
rounds, without moving cells, and writes each such net to
``reports/clock_layer_repair.rpt``.

.. list-table::
   :header-rows: 1

   * - layout
     - nets after each round, before the fix
     - after the fix
   * - first gated layout with the downsizing trial
     - 66, 31, 8, 5, 8, 3, 4, 3, 4, 2, 3, 5, left 7
     - 0 after the first route
   * - placement density 0.59
     - 59, 16, 1, 1, 1, 2, 2, 2, 3, 2, 2, 3, left 0
     - 1, 0
   * - placement density 0.61
     - 43, 16, 4, 2, 2, 1, 1, 1, 1, 1, 1, 1, left 1
     - 0
   * - placement density 0.62
     - 45, 19, 9, 6, 4, 3, 4, 4, 3, 3, 3, 4, left 3
     - 1, 0
   * - router seeds 2 and 3 on the four layouts above
     - left 4, 0, 3, 0 and 4, 0, 5, 1
     - 0 on all eight, one after one round

The placement densities and router seeds were trial copies only and are not
kept in the flow. With a third of the nets' stacks taken off, the repair went
47, 1, 0, and with no stacks at all 150 of 165 nets kept met1 or met2 wire and
the flow's warning FLW-0986 named them. On the first layout the router
reported 0 violations before and after, setup at ss moved from +0.270 to
+0.267 ns and hold at ff from +0.119 to +0.110 ns, the rule report went from
10 breaches on 7 nets to 0, and the detailed route took 9 s instead of 30 s.
The clock insertion on ``clk`` fell from 2.833 to 3.250 ns to 2.771 to
3.184 ns, because the root cells no longer move.

Not checked here: the stacks stay fixed in the final database, so an ECO that
moves a cell on an upper clock net must take that net's wire up first. The
access point is chosen by its distance from the pin's centre, not by the
net's direction. A whole sign-off of this layout was not run; the release run
covers it.
