Integration notes
=================

Linville-SAFT is delivered as one flat hard block, ``saft``, on
sky130_fd_sc_hd with ten 512x32 SRAM macros inside. The chip carries two
instances, one for each probe pair. This page gives what you need to place,
connect, time and test an instance. The ports and registers themselves are
specified in :doc:`interface`.

The README gives the state of sign-off and the measured figures, each with
the run that made it.

Outline
-------

The die is 3,399.40 x 2,124.32 um with its origin at 0 0, and the core runs
from 4.600 5.440 to 3,394.800 2,118.880 um. The northeast corner is a keep-out
for your own use (see `Keep-out and reserved tracks`_), so the block covers
the die less that corner.

Every signal pin stands on the PDK's routing grid of its layer, measured from
the block's origin. The met2 pins on the south edge are at x = 0.23 + 0.46 i
um, the two met4 clock pins at x = 0.46 + 0.92 k um, and the met3 pins on the
west and east edges at y = 0.34 + 0.68 j um. You
must place the block so that these lines fall on your own tracks. Where your
tracks follow the PDK's offsets from the chip origin, this means an origin at
a multiple of 0.92 um in x, which also puts the reserved met4 tracks on your
met4 tracks, and of 0.68 um in y. The die is 3,695 met4 pitches (0.92 um) wide
and 3,124 met3 pitches (0.68 um) high, so a mirrored instance stays on the grid
as well.

Inside the block the horizontal met3 tracks are moved up by 0.17 um (offset
0.51 um, pitch 0.68 um), so that clock cells reach met3 with straight via
stacks. The pins do not follow that move.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional and self-test
     - scan shift
   * - ``clk``
     - south edge, met4, x = 1,703.38 um
     - 10 ns (100 MHz grade) or 12.5 ns (80 MHz grade), the ADC sample clock
     - 50 ns
   * - ``axil_clk``
     - south edge, met4, x = 1,699.70 um
     - 20 ns or 25 ns (50 or 40 MHz), divided by two from ``clk``
     - 50 ns

One layout serves both grades. You choose the grade by the clock you give
the block, and use the timing views and constraints of that grade (see
`Hand-off views`_). The block is signed off at 100 MHz and timed again at
80 MHz on the same layout.

The two clock pins stand side by side on met4, 3.68 um apart near the middle
of the south edge, each on the met4 track halfway between two reserved
tracks. They are on met4 because the block's clock nets above the last buffer
level carry no met1 or met2 wire, the net from each pin included. ``axil_clk`` must rise with every other rising edge
of ``clk``, and in scan shift the two clocks rise together.

The clocks are timed together inside the block. You must deliver each rising
edge of ``axil_clk`` at its pin within 0.25 ns of the coinciding ``clk`` edge
at the ``clk`` pin, early or late, in every mode. That skew is added to the
uncertainty between the two clocks in the block's constraints, and the hold
margins of the crossing rest on it. If your clock network cannot hold
0.25 ns, the block must be timed again with your figure.

The SRAM macros return their read data from the falling edge of ``clk``, and
the block registers it at the next rising edge. Keep the high phase of
``clk`` at its pin within 48 to 52% of the period. The block's constraints
allow that much on every path from a falling to a rising edge.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and asynchronous to both clocks,
and you may assert either of them at any point of a clock cycle. The block
bounds every path from a reset pin to one core period in functional and
self-test operation (10 or 12.5 ns) and to 12.5 ns in scan shift at both
grades, and checks no hold on it.

``rst_n`` is the core reset. It is asserted at once and released through a
two-stage synchronizer, so the core leaves reset on the second ``clk`` edge
after the pin rises. It returns every register, buffer and counter of the core
to its reset state, configuration included. ``s_axis_tready``,
``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail`` fall at once, and the
AXI4-Lite slave holds ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` low until the core reset has ended. A transaction that the
slave had already accepted still gets exactly one response. Its write is
lost, and a read returns the word or 0, which is 0 when the core had not yet
returned the data.

``axil_rst_n`` is the AXI4-Lite reset. ``s_axil_bvalid`` and
``s_axil_rvalid`` fall as the pin falls and stay low while it is low, as the
AMBA AXI protocol specification asks of a slave in reset (the reset section of
its signal descriptions), and so do the three ready outputs, so no transfer
is taken after the pin has fallen. A response hold, a third two-stage
synchronizer, releases them at the second or third ``axil_clk`` edge after
the pin rises, so they can rise again only at an edge. The rest of the slave
takes the reset through two ``axil_clk`` stages in both directions, so it is
in reset from the second ``axil_clk`` edge after the pin falls until the
second edge after it rises. In that time every ready and valid output of the
slave is low, and a transaction in flight is dropped without a response. An
access that had already reached the core is carried out once and never
repeated. Configuration and processing go on untouched.

Hold ``axil_rst_n`` low for at least two ``axil_clk`` periods. A shorter pulse
is not allowed.

Assert ``rst_n`` while the AXI4-Lite master offers no handshake (a
transaction already accepted may await its response), or together with
``axil_rst_n``. A core reset alone that falls within the setup window of an
``axil_clk`` edge while a handshake is offered can leave that one handshake
undecided, because the core reset clears the slave's ready registers
asynchronously, and :doc:`interface` gives the two outcomes.

After a core reset the sample input stays closed until you set CTRL.ENABLE.
In scan test mode (``test_mode`` high) the three reset synchronizers are
bypassed, and the reset pins act on the flops directly.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - centres
   * - west
     - met3
     - 36
     - ``rst_n``, ``s_axis_*``
     - y = 963.90 to 1,154.30 um, 5.44 um apart
   * - east
     - met3
     - 51
     - ``m_axis_*``
     - y = 641.58 to 913.58 um, 5.44 um apart
   * - south
     - met2
     - 127
     - ``axil_rst_n``, ``s_axil_*``, ``mbist_*``, ``test_mode``,
       ``scan_en``, ``scan_in*``, ``scan_out*``
     - x = 1,467.63 to 1,938.67 um, 3.68 um apart, two places left free at the middle
   * - south
     - met4
     - 2
     - ``axil_clk``, ``clk``
     - x = 1,699.70 and 1,703.38 um

A met3 pin is 0.80 um deep and 0.30 um wide, a met2 pin 0.14 um wide and
0.49 um deep, and a met4 pin 0.30 um wide and 0.80 um deep, each at the die
edge. The pin order file ``saft_pins.txt`` is
the reference for every position. It lists one pin per line with its edge,
name, direction, layer and centre (x and y in um from the block's origin).
The north edge has no pins.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside the block
   * - sample stream
     - ``s_axis_*``
     - ``clk``
     - 5.0 ns each way
   * - image stream
     - ``m_axis_*``
     - ``clk``
     - 5.6 ns each way
   * - AXI4-Lite
     - ``s_axil_*``
     - ``axil_clk``
     - 12.5 ns each way
   * - self-test status
     - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 6.25 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 20 ns each way in scan shift
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``axil_clk``
     - 20 ns each way in scan shift

The budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. An input must be stable at its pin no
later than its budget after that edge, and an output leaves its budget for
the path outside before the next edge. In scan shift every port has 20 ns.
``test_mode`` and ``scan_en`` are static in every mode and carry no budget.
Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and every
output to drive 20 fF.

The budgets are the same at both grades, so at 100 MHz the block keeps 2.5 ns
less of each core period and 5 ns less of each AXI4-Lite period than at
80 MHz. The data and valid inputs are registered behind their pins, and the
stream, AXI4-Lite and status outputs leave from registers. ``s_axis_tvalid``
also reaches the HELD flag's register, with no stage, within its budget, and
``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid`` reach the slave's
state register and request toggle in the same way. The three ready inputs
(``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``) drive the load
enables of output buffers directly, within the same budgets.

Power
-----

The block is fed through ``vccd1`` and ``vssd1`` pins on met5 at both ends of
each horizontal met5 strap, 78 straps for each net. The west ends lie on the
west edge. The east ends lie on the east edge, or at the west side of the
keep-out (x = 2,827.68 to 2,831.08 um) for the straps that end there. Each
pin is 3.40 um long and as wide as its strap (1.60 um). Connect your grid to
every pin. Signals use met1 to met4 only, and met5 carries only the grid. In
the abstract each supply pin is given as its whole straps (see `Abstract`_).

Over the block, met5 holds the block's straps and nothing else. You may run
power straps of your own on met5 over the block between the block's straps, at
least 1.60 um (the met5 spacing) from each of them, and you may join a strap of
the block where you continue it past its end. In the layout of run route-5
12.00 um is free between most neighbouring straps and 3.66 um at the least, so
one of your straps fits wherever the gap is at least 4.80 um. No signal may use
met5 over the block, and no via4 may go into it.

The met5 straps and their pins are those of version 1.2, since the layouts of
versions 1.3 to 1.7 keep them where your met5 runs beside them.

The static drop limit of 2% of the supply on each rail (36 mV) is shared
between your grid and the block's, because their drops add. The block takes
1.5% (27 mV) from its pins, and your grid must deliver the supply to every
pin of the block within the other 0.5% (9 mV). Size your grid for the current
below, which each of ``vccd1`` and ``vssd1`` carries, spread over the block's
pins. The power comes from the testbench's sustained workload at each grade
and is an estimate, because the macros have a typical view only.

.. list-table::
   :header-rows: 1

   * - grade
     - macro power assumed
     - block power
     - current per rail
     - block's own drop
   * - 100 MHz
     - Liberty's power of the clocked port edges and 10 mW more (sign-off)
     - 190.9 mW
     - 106 mA
     - 1.28% (23.0 mV)
   * - 100 MHz
     - 10 mW in all (the requirements)
     - 161.4 mW
     - 90 mA
     - 1.00% (18.0 mV), estimate
   * - 80 MHz
     - Liberty's power of the clocked port edges and 10 mW more (sign-off)
     - 172.8 mW
     - 96 mA
     - 1.20% (21.6 mV)
   * - 80 MHz
     - 8 mW in all (the requirements)
     - 129.1 mW
     - 72 mA
     - 0.80% (14.4 mV), estimate

The figures are those of version 1.7 (run release-1.7). Version 1.6 drew
190.2 mW (106 mA) at 100 MHz and 172.2 mW (96 mA) at 80 MHz (run
release-1.6), version 1.5 drew 188.8 mW (105 mA) and 171.1 mW (95 mA) (run
release-1.5), and version 1.3.1 drew
223.6 mW (124 mA) at 100 MHz and 198.9 mW (111 mA) at 80 MHz. The estimates
come from ``make ir-requirements``, which runs the project's drop script,
``scripts/ir_estimate.tcl`` with ``IR_MACRO_RULE=total``, on the routed
layout and the workload power of the sign-off runs at both grades, with each
macro at the requirements' figure in all. The block's own drop is within its
1.5% at every grade, so your grid has the full 0.5%.

Keep-out and reserved tracks
----------------------------

The northeast corner, from 2,832.680 1,555.840 to 3,399.400 2,124.320 um
(566.72 x 568.48 um), is left for your process and temperature monitor. The
block has no cells there and no shape on any layer but the die boundary
(prBoundary). Its rows stop short of
the keep-out, so in the GDS of run route-5 no shape of the block, n-well
included, lies within 5.33 um of the keep-out's west edge or 6.74 um of its
south edge, apart from the ends of the met5 straps, 1.60 um west of it (see
`Power`_). You can therefore place the monitor against the keep-out's edges
with your own well spacing measured from those figures.

Every fourth met4 track outside the macros is left empty for your routing from
the front end to the host. The met4 tracks stand at x = 0.46 + 0.92 k um, and
the reserved ones are counted from the first met4 track of the core, which
puts them at x = 5.06 + 3.68 n um (n = 0 to 921). On each of them a band one
wire wide (0.30 um), centred on the track, is free over the die height less
the macros and the keep-out. The block's own met4 keeps its spacing from that
band, so none of its shapes comes within 0.45 um of the track there, and the
abstract leaves each such stretch open 0.90 um wide.

Only the tracks that pass beside the macro columns cross the block. The 922
reserved tracks give 2,052 free stretches. 357 tracks run unbroken from the
south edge to the north edge (or, east of x = 2,832.68 um, to the keep-out and
on through it), at x = 5.06 to 108.10, 527.62 to 737.38, 1,156.90 to 1,263.62,
1,683.14 to 1,786.18, 2,205.70 to 2,308.74 and 2,728.26 to 3,394.34 um. Each of
the other 565 tracks crosses a macro column and is cut into a stretch from the
south edge to the south macro row, one in the middle channel and one from the
north macro row to the north edge. The middle stretches can be reached by no
via, because every cut layer is covered, so your front-end-to-host nets must
use the 357 tracks that cross.

Metal fill
----------

The block contains filler and decap cells but no metal fill, and its metal
density has not been checked. Your fill step must fill the block after your
own routing over it. These regions must stay unfilled:

- the reserved met4 bands, which carry your own wires, so fill there only
  after your routing, as around any of your wires,
- the keep-out, which is your own area,
- the met5 power straps.

Everything else on met1 to met5 inside the block can be filled by your fill
step with its usual spacing to existing shapes.

Self-test
---------

You start the self-test with a write of 1 to COMMAND.MBIST_START. The block
first stops all traffic. It holds ``s_axis_tready`` low, discards the
capture buffers, the window and the pixels in its pipeline, and completes a
cut column with pixels of value 0, so that every column still ends with TLAST.
It then runs March C- on all ten macros at once through both ports. The
capture buffers and the window are left empty. The rest of a cut A-scan is
discarded through its TLAST, and the next A-scan starts a new line. The
configuration and the error flags are kept. :doc:`interface` gives the full
behaviour.

The testbench measures 5,129 ``clk`` cycles from the handshake of the start
write to the rise of ``mbist_done``, in the run that the README's targets
table names. The limit is 5,500 cycles.

.. list-table::
   :header-rows: 1

   * - result
     - meaning
   * - ``mbist_done``
     - high once the test has completed, until the next start or core reset
   * - ``mbist_fail``
     - high together with ``mbist_done`` when any macro failed
   * - MBIST_STATUS [9:0]
     - the fail bit of each macro, C0, C1 and B0 to B7 from bit 0
   * - MBIST_STATUS [16], [17]
     - DONE and BUSY

Scan
----

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. You shift
with ``test_mode`` and ``scan_en`` high and both clocks at 50 ns. Hold both
resets high while you shift, because ``test_mode`` bypasses their
synchronizers. ``scan_out`` is held at 0 while ``test_mode`` is low, and both
controls must be low in normal operation.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1, 3 and 5
     - ``clk``
     - 1,006 each
   * - 2, 4 and 6
     - ``clk``
     - 1,007 each
   * - 7
     - ``axil_clk``
     - 105

No chain inverts its data, and no chain holds a flop clocked on the falling
edge. The lengths are those of the scan shift simulation of the routed
netlist, which finds every chain's pattern at its ``scan_out`` after exactly
that many shift clocks.

Spare cells
-----------

The block carries 50 groups of spare cells for a change of the metal and via
masks after tape-out. A group holds two inv_2, a buf_2, a buf_8, a nand2_2, a
nor2_2, an a21o_2, a mux2_2, an xor2_2 and an sdfrtp_1, 500 cells in all, and
each group has its own conb_1 tie cell. Every input of a group is tied low
through that tie cell and every output is open. The cells are named
``spare_gNN_ROLE`` (for example ``spare_g07_mux2`` or ``spare_g31_flop``) and
the tie nets ``spare_gNN_tie_lo``, so you find them in the netlist and the
DEF by name. Every register of the block lies within 150 um of a group, and
every group within 100 um of a leaf net of ``clk`` that no clock gate
feeds. The clock report lists each group with that net.

A change that uses a spare must keep the block's rules, and the rule report
must be run on the changed layout before it is handed back:

- clock a spare flop from a leaf net of its clock, a net that drives
  registers only, and choose that net by its gating before its distance: the
  output of a last-level tree cell for a flop that must see every edge, or
  the output of a clock gate copy whose enable is the one the flop needs.
  Never take a net that drives other tree cells or a gate, because nets above
  the last level must stay on met3 and met4,
- keep a new branch on a gate copy to about 50 um, because the copy drives up
  to 8 registers and the typical-corner slew limit of 150 ps leaves it room
  for about 10 fF more, and run the clock checks again after any new branch,
- use the buf_8 for each stage of a long wire, since a buf_2 drives only
  about 280 um within the slew limit of 0.5 ns,
- keep the new wiring off the reserved met4 tracks and out of the keep-out,
- write the abstract and the timing views again, since pins' antenna
  figures and the timing change with the wiring.

The spare flops are outside the scan chains, with their scan inputs tied
low, so the chain lengths above do not count them. Version 1.7 is a new
layout, so its 50 groups are not those of 1.6, and all 500 spare cells are
free.

What version 1.3 changes for the chip
-------------------------------------

Version 1.3 is a new layout of the function of version 1.2, for the 100 MHz
and 80 MHz grades.

- Nothing at the pins changes. The outline, the keep-out, the pin shapes,
  their order and layers, and the met5 straps with their supply pins are
  those of version 1.2, which ``make views`` checks against a record of the
  1.2 views. The pins' antenna figures in the abstract are those of the new
  wiring.
- The clock may run at 100 MHz. Give the block the clock of the grade you
  build, with ``axil_clk`` at half of it, and keep the duty cycle of ``clk``
  within 48 to 52% at the pin.
- Use the timing views and constraints of your grade (below). Every internal
  path is new, so every arc of the views may have moved.
- The reset bound is one core period in functional and self-test operation
  and stays 12.5 ns in scan shift.
- The block draws more current at 100 MHz (see Power). Your grid must
  deliver it within your 0.5% share.
- The scan chains on ``clk`` hold 6,816 flops against 6,735, the 80 byte
  flags of the self-test checkers and one flop of the controller more, and
  the spare groups are new.

What version 1.3.1 changes for the chip
---------------------------------------

Version 1.3.1 is the layout of version 1.3 with more met4 in the block's grid,
which brings its own drop within its 1.5%.

- Nothing at the pins changes, and the abstract's covers and supply pins are
  those of version 1.3.
- The block's grid holds met4 ties in the channels between the banks, joined
  to its met5 straps, and wider met4 along the strapped supply bars of each
  macro. None of it reaches the block's edge, and via4 stays covered.
- Every internal path is routed anew, so use the timing views of 1.3.1.
- The block's drop is within its share at both grades (see Power), so your
  grid has the full 0.5% of the supply.

What version 1.4 changes for the chip
-------------------------------------

Version 1.4 is a new layout of the function of version 1.3.1 that draws less
power. Each SRAM port is clocked only in the cycles in which it is accessed,
registers that seldom load stand behind clock gates, and cells with slack to
spare are downsized.

- Nothing at the pins changes. The outline, the keep-out, the pin shapes,
  their order and layers, and the met5 straps with their supply pins are
  those of version 1.2, which ``make views`` checks. The function, the
  registers and the ID (0x5AF70102) are those of 1.3.1.
- The block draws less current on each rail at both grades (see Power), so
  your grid carries less, and the block's own drop is lower.
- The block's grid keeps one met4 tie a period for each supply net in the
  channels of the macro rows, where 1.3.1 had two for ``vccd1``. None of it
  reaches the block's edge.
- Every internal path is routed anew, so use the timing views of 1.4.
- The scan chains on ``clk`` hold 6,832 flops against 6,816, one more in
  each of the 16 read units of the engine, in a new order (see Scan).

What version 1.5 changes for the chip
-------------------------------------

Version 1.5 is the layout of version 1.4 with a change of the metal and via
masks alone. Six spare cells are connected, and no cell is added, removed,
moved or resized, so the base layers are those of 1.4.

- Nothing at the pins changes. The outline, the keep-out, the pin shapes,
  their order and layers, and the met5 straps with their supply pins are
  those of version 1.2, which ``make views`` checks.
- ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from the fall of
  ``axil_rst_n`` and while it is low (see Resets).
- A beat that waits at the ``clk`` edge at which CTRL.ENABLE takes effect no
  longer sets HELD. HELD is set only where CTRL.ENABLE was 1 at that edge and
  the edge before (see :doc:`interface`).
- ID reads 0x5AF70103.
- Scan chain 1 holds 977 flops against 976, the new flop that keeps
  CTRL.ENABLE of the previous edge (see Scan). Renew the chain length in
  your patterns.
- The paths through the changed nets are new, so use the timing views of
  1.5. Every other path keeps the wiring of 1.4, apart from the 21 nets that
  the change routes again.

What version 1.6 changes for the chip
-------------------------------------

Version 1.6 is a new layout of all layers, with the function of version 1.5
and a response hold for the two AXI4-Lite response valids. The chip takes it
with a full mask set.

- Nothing at the pins changes. The outline, the keep-out, the pin shapes,
  their order and layers, and the met5 straps with their supply pins are
  those of version 1.2, which ``make views`` checks.
- The register map and every behaviour at the ports are those of 1.5, and ID
  still reads 0x5AF70103.
- The two response valids are released only at an ``axil_clk`` edge, the
  second or third after ``axil_rst_n`` rises (see Resets).
- The reset bound on ``axil_rst_n`` now also covers the paths to the clear
  pins of the response hold's two flops, which are asserted asynchronously.
- Every internal path is routed anew, so use the timing views of 1.6.
- The scan chains are stitched anew (see Scan). The flop that keeps
  CTRL.ENABLE of the previous edge and the two flops of the response hold
  are ordinary members of the chains, 6,833 flops on ``clk`` and 104 on
  ``axil_clk``.
- All 490 spare cells are free, in 49 new groups.

What version 1.7 changes for the chip
-------------------------------------

Version 1.7 is a new layout of all layers that mends three faults of the 1.6
RTL. The chip takes it with a full mask set.

- Nothing at the pins changes. The outline, the keep-out, the pin shapes,
  their order and layers, and the met5 straps with their supply pins are
  those of version 1.2, which ``make views`` checks.
- ID reads 0x5AF70104, and :doc:`interface` gives the three mended
  behaviours. An AXI4-Lite transfer takes place only where a valid and its
  ready are both high at an edge, so a master in reset never has a write
  carried out that it did not complete. An accepted access that a core reset
  meets gets exactly one response, with the word or 0. TEMPLATE and GATE are
  taken as they stand after the edge at which an A-scan's first beat is
  accepted, even when the input holds that beat back.
- The AXI4-Lite response comes one ``axil_clk`` cycle later than in 1.6. The
  interface fixes no response latency, and a master that waits for the valid
  sees no other change.
- The three AXI4-Lite readies fall as ``axil_rst_n`` falls, and
  ``axil_rst_n`` must stay low for at least two ``axil_clk`` periods (see
  Resets).
- ``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid`` reach the
  slave's state register through logic, within their budget (see Port
  timing).
- Every internal path is routed anew, so use the timing views of 1.7.
- The scan chains are stitched anew (see Scan): 7,045 flops on ``clk`` and
  105 on ``axil_clk``, with the 146 flops of the ingest's copy of TEMPLATE
  and GATE, the 66 of the register file's samples and the slave's
  ``waited_q``.
- All 500 spare cells are free, in 50 new groups.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``, and fails when one is missing.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``saft.gds``
   * - placed and routed design
     - ``saft.def``
   * - netlist
     - ``saft.v``
   * - cover abstract, with its overlap shape
     - ``saft.lef``
   * - pin order
     - ``saft_pins.txt``
   * - parasitics
     - ``saft_slow.spef``, ``saft_fast.spef``, ``saft_typical.spef``
   * - timing, 100 MHz grade
     - ``saft_100mhz_slow.lib``, ``saft_100mhz_fast.lib``, ``saft_100mhz_typical.lib``
   * - timing, 80 MHz grade
     - ``saft_80mhz_slow.lib``, ``saft_80mhz_fast.lib``, ``saft_80mhz_typical.lib``
   * - constraints of each mode, 100 MHz grade
     - ``saft_100mhz_func.sdc``, ``saft_100mhz_bist.sdc``, ``saft_100mhz_shift.sdc``
   * - constraints of each mode, 80 MHz grade
     - ``saft_80mhz_func.sdc``, ``saft_80mhz_bist.sdc``, ``saft_80mhz_shift.sdc``
   * - manufacturability rule report
     - ``rules.rpt``

.. list-table::
   :header-rows: 1

   * - corner
     - cell Liberty
     - extraction rules
   * - slow
     - ss_100C_1v60
     - max
   * - fast
     - ff_n40C_1v95
     - min
   * - typical
     - tt_025C_1v80
     - nom

Sign-off times the slow and fast corners only. Each Liberty view is written
in a session of its own with only its corner loaded, from the functional
constraints of its grade without the assumed port drivers, and ``make views``
checks that every clock-to-output and combinational arc is slower at each
slower corner (180 arcs a grade). With several corners loaded, the fast view
would carry the slow clock-to-output and hide hold misses at your level. The SDC of each
mode and grade is the one that the routed timing read at that grade, with the
port budgets counted from this clock tree's registers.

The SRAM kit has a typical Liberty view only, which every corner reads. The
following figures are therefore estimates: the macro arcs of the slow and fast
views, the timing of every path through a macro, and the power and drop
figures.

Abstract
--------

The abstract ``saft.lef`` is a cover abstract. It gives the block as one
``CLASS BLOCK`` macro the size of the die, with the signal pins and the supply
straps as its pins, and covers the block less the keep-out on every layer from
li1 to via4. The cover is open only where your router must reach into the
block, at the signal pins and on the reserved met4 tracks. ``make views``
writes it from the routed layout with ``flow/abstract_cover.py`` and checks it
(see `Access check`_). For the layout of run route-5 the file is 0.20 MB
and holds the following shapes.

.. list-table::
   :header-rows: 1

   * - layer
     - the abstract holds
     - shapes
     - over the block you may
   * - li1, met1
     - a cover
     - 2 on each layer
     - route nothing
   * - met2
     - a cover with a notch at each south pin, the pin grown by 0.14 um and taken to the die edge
     - 256 cover and 127 pin shapes
     - reach the met2 pins from the south edge
   * - met3
     - a cover with a notch at each west and east pin, the pin grown by 0.30 um
     - 91 cover and 87 pin shapes
     - reach the met3 pins from the west and east edges
   * - met4
     - a cover, open 0.90 um wide along every free stretch of a reserved track, with a notch at each clock pin
     - 2,058 cover and 2 pin shapes, 2,052 open stretches
     - route on the reserved tracks along the open stretches, and reach the clock pins from the south edge
   * - mcon, via, via2, via3, via4
     - a cover
     - 2 on each layer
     - place no via
   * - met5
     - every supply strap as a port of ``vccd1`` or ``vssd1``
     - 78 straps for each net
     - run power straps of your own between them and continue them (see `Power`_)
   * - OVERLAP
     - one polygon over the block less the keep-out
     - 1
     - place the monitor in the keep-out

Each pin carries its direction, its use and the antenna figures behind it
(partial metal, side and cut areas inside the block, the gate or diffusion
area, and the largest cumulative ratios). They are copied from the router's
own abstract of the same layout, which computes them from the wires and
gates behind each pin. 208 of the 216 signal pins carry them, and the other 8
are the unread inputs and constant outputs of the interface.

Each metal cover carries a ``DESIGNRULEWIDTH`` of the layer's minimum width
(0.17, 0.14, 0.14, 0.30 and 0.30 um from li1 to met4). The cover stands for the
block's drawn shapes, and every shape near an opening is narrower than the
3 um at which the PDK's wide-metal spacing starts. A router that took a cover
rectangle at its own width would keep 0.28 um (met1, met2) or 0.40 um (met3,
met4) from it and find no room in the notches or beside some stretches. Your
router must therefore apply the design rule width of a macro's obstructions.

The cut layers are covered as well. The metal covers leave a via no landing in
the block, and the cut covers also keep your vias at cut spacing from the
block's edge, where the abstract does not show the block's own vias. Via4 is
covered because the block's met4 under its met5 straps carries its grid and
its signal wires. A via4 of yours would tie your grid into the block at points
that the block's drop analysis has not seen, or short a signal, so you join the
block's grid on met5 alone.

Note that each open stretch is narrower than a routing cell of a global
router. A global router that takes every cell which an obstruction touches as
blocked finds no room on the reserved tracks over the block and routes around
it. Your nets on those tracks then need guides of their own, or a global
router that counts the free tracks inside a cell.

The overlap shape (``LAYER OVERLAP``) lets your placer put the monitor inside
the block's bounding box. The PDK's technology LEF has no such layer, so
yours must define one by that name::

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

Without it, OpenROAD drops the shape with warning ODB-0176, and the whole
bounding box is then taken by the block. The access check below defines that
layer in its own database before it reads the abstract, as your technology
must. The shape
stands last in the obstructions, because the reader drops the rest of the
section from an unknown layer on. The rule report judges the reserved tracks,
the keep-out and the overlap shape on the written abstract as well as on the
layout.

Access check
~~~~~~~~~~~~

The writer stops without an abstract where a drawn shape of the block lies in
an opening of the cover (a shape of the pin's own net in its notch excepted),
where a wide shape lies nearer an opening than its extra spacing, or where a
met5 shape lies outside the straps. ``make views`` then reads the written
abstract back into the router's database with the PDK's technology LEF and an
overlap layer, and
``scripts/check_abstract.py`` shows from the abstract alone that

- every signal pin touches the die edge, is at least as wide as its layer's
  minimum width, has its centre on the PDK's track of its layer across its
  direction of entry, and has no obstruction of its layer within the spacing
  that a router keeps from it,
- every free stretch of a reserved track, found in the routed layout as the
  rule report finds it, is clear of met4 obstructions and pins over 0.90 um,
  and every obstruction beside it stands as far from a wire on the track as
  the router's spacing rule asks,
- met5 holds the shapes of the supply pins and nothing else.

Every shape of the file must arrive in the database, and a line that the check
does not read fails it. Its self-test writes two bad copies into the build
folder, one with a stretch closed by a met4 obstruction and one with a signal
pin covered on its own layer, and fails unless each of them is caught. For the
layout of run route-5 all 216 signal pins, all 2,052 free stretches and the
156 supply shapes passed, and both bad copies failed.
