rule-1: clock nets above the final buffer level on met3 and met4 only
=====================================================================

The rule report counts every met1 or met2 wire segment of a clock net above
the last buffer level as a breach, and allows only the vias down to a pin.
Four different attempts were made on the routed database, and the fourth
met the rule.

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - breaches before
     - breaches after
   * - 1, upper clock nets held to met3 and met4 in global and detailed routing
     - route-1
     - 2,058
     - 1,761 on 504 nets
   * - 2, met3 tracks moved by half a met1 pitch, nothing else
     - trial on route-1, not kept
     - 1,761
     - 870
   * - 3, met3 tracks moved to 0.51 + 0.68 j um, every upper clock cell fixed in an R0 row, gates copied per 8 registers
     - route-2
     - 1,761
     - 220 on 163 nets
   * - 3, as above with the clock pins on met4
     - route-3
     - 220
     - 277 on 165 nets
   * - 4, a straight via stack at every upper clock pin before detailed routing, stacked again where the router moved one
     - route-4
     - 277 (route-3)
     - 0

Cause
-----

Each breach left after attempt 1 was a piece of at most 2.18 um where a via
stack meets a cell pin. The router enters a pin of a standard cell through a
contact on a met1 track (y = 0.17 + 0.34 k um), and the kit's met3 tracks
(y = 0.34 + 0.68 j um) never lie on a met1 track, so every stack from a clock
pin to met3 needed a met2 jog of 0.17 um (1,358 breaches of 0.31 um). With
the met3 tracks at 0.51 + 0.68 j um they lie on every other met1 track, and in
an R0 row on those that run through the input pins of clkinv_8 and clkinv_16
and the clock pin of sdlclkp_4 (1.19 um from the row's bottom edge). Attempt
3 fixes every cell with a pin on an upper clock net in such a row, and the
gate copies and the shallower tree cut the nets above the last level from 504
to 163.

What is left in route-2 and route-3::

   route-2  route-3
       145      153  met1, 0.30 um   output pins of clkinv_16: the contact on the middle
                                     finger of the output (x = 6.05 um in the cell) is off
                                     the met2 tracks, and the via up stands 0.16 um away
                                     on the track
        31       76  met2, 0.82 um   input pins of clkinv_16 and sdlclkp_4: the met3 track
                                     over the pin is taken, and the stack steps to the next
        44       48  others, 0.15 to 2.86 um

With the clock pins on met4 the nets from the pins carry no breach, as they
did with met2 pins (two in route-2). The other breaches moved with the
placement, which the new pins changed: the outputs stayed at one breach a
net, and more input pins lost their met3 track to a neighbour's wire.

Trials that were not kept
-------------------------

All on the routed database of route-2, detailed routing only.

.. list-table::
   :header-rows: 1

   * - trial
     - breaches
     - router violations
   * - router options: upper clock nets routed first, vias kept inside pins
     - 254 to 264
     - 0
   * - router option that lets wires and tracks slide off the grid
     - 375
     - 0
   * - met1 blockages over the output fingers of clkinv_16 that lie off the met2 tracks, removed after routing
     - 198
     - 0
   * - blockages leaving a window at the two fingers that lie on a track
     - 97
     - 1,209 (spacing to the blockages)
   * - wider windows
     - 434
     - 1

Attempt 4
---------

The router keeps wires that it finds in the design where it can, and joins
them. Before detailed routing, every pin of an upper clock net gets a wire of
its own: a contact or via at a point inside the pin that lies on a met2 track
and on a moved met3 track, and vias straight up to met3
(``flow/clock_stacks.tcl``). Of the 165 nets, 49 came out of the first route
with met1 or met2 wire again, where the router had moved a stack to make way.
Those nets are stacked anew on the next access point of each pin and routed
again with the rest in place (``flow/detail_route_post.tcl``). Two kinds of
pin kept losing their stacks. The router entered some clkinv_16 outputs on a
finger off the met2 tracks whichever stack they were given, so from the third
round the stack at each driver is fixed, and the router joins it as it
stands (fixing every stack at once had left 877 contact shorts inside the
cells in a trial). Some gates' clock pins lay under another upper clock net
that ran along the met3 track over the pin, so from the third round such
crossing nets are routed again too, and from the fifth round a cell whose pin
still has a step moves to the nearest place in another R0 row that holds only
decap cells. In run route-4 (see :doc:`route-4`) 49 nets needed a second
round, one gate moved 38 um in the fifth, and the sixth found none left. The
router ends with no violation, and check_wiring finds no loop or open.

::

   rule 1: clock nets above the final buffer level on met3 and met4 only: 0 breaches, judged
   rule 2: one free site beside each cell with six or more signal pins: 0 breaches, judged
   rule 3: every fourth met4 track outside the macros empty: 0 breaches, judged
