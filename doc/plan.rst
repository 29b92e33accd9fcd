Linville-SAFT plan
==================

Linville-SAFT is the synthetic-aperture focusing processor for one TOFD probe
pair of a weld-inspection ASIC. It takes the RF A-scans of the probe pair,
finds each scan's lateral-wave arrival, resamples the scan onto 256 uniform
depth points, and focuses a sliding window of 32 scans into image columns by
delay and sum along the defect hyperbola. The chip carries two copies, one for
each side of the weld. This block is one hard macro on sky130_fd_sc_hd with
ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, signed off flat as the level
``saft``. One layout serves two speed grades: the core clock runs at 100 MHz
(10 ns, the main grade) or at 80 MHz (12.5 ns), with the AXI4-Lite clock at
half the core clock in both.

What the block does at its ports and registers is specified in
:doc:`interface`. This document covers the structure, the floorplan, the
clocks and the budgets behind it.

Data flow
---------

Samples enter on the west edge and move east. Every unit runs on the core
clock ``clk`` except the AXI4-Lite slave.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingest
     - ``axis_ingest``
     - registers the sample stream, counts samples, keeps the first beat's TUSER, skid buffer behind ``s_axis_tready``, TEMPLATE and GATE of a first beat that waits there
   * - capture
     - ``capture_buffer``
     - ping-pong between C0 and C1, two samples per word, length, TUSER and t0 of each buffer
   * - lateral-wave tracker
     - ``lateral_tracker``
     - 16-tap transposed correlator on the live stream, peak search in the gate, parabolic interpolation by a serial divider
   * - depth linearizer
     - ``depth_linearizer``
     - depth-squared stepper, pipelined square root, reads of x[i] on port 0 and x[i+1] on port 1, interpolation, pairing into words
   * - window writer
     - ``window_writer``
     - scan m to bank m mod 8, slot (m div 8) mod 4, one pending word, line handling
   * - delay-and-sum engine
     - ``das_engine``
     - column sequencer, arbiter, 16 bank-port read units with hyperbola steppers, channel adders, adder tree
   * - image output
     - ``image_output``
     - 16-entry FIFO, AXI4-Stream master with a two-entry output buffer
   * - self-test
     - ``mbist_controller``, ``mbist_checker``
     - March C- on all ten macros at once, a checker at every macro
   * - configuration
     - ``axil_slave``, ``csr``
     - AXI4-Lite slave on ``axil_clk``, register file on ``clk``
   * - wrappers
     - ``sram_512x32``, ``clock_gate``, ``reset_sync``
     - the macro with its self-test multiplexers, ``sdlclkp`` clock gates, reset synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - name
     - instance
     - contents
     - port 0
     - port 1
   * - C0, C1
     - ``u_capture.u_ram0``, ``u_ram1``
     - one A-scan of up to 1,024 samples, sample 2i in bits 15:0 of word i
     - ingest write, linearizer read of word i>>1
     - linearizer read of word (i+1)>>1
   * - B0 to B7
     - ``u_window.u_bank0`` to ``u_bank7``
     - four scans, word {slot, depth[7:1]}, even depth in bits 15:0
     - window write, engine read of lanes 0 to 7
     - engine read of lanes 8 to 15

The write masks are held at all ones. The kit gives only a typical Liberty
view of the macro, so every figure that rests on its timing or power is an
estimate.

Delay-and-sum engine
--------------------

The engine has no data crossbar. Each of the 16 bank ports owns a read unit,
and the lane that a port serves is rotated instead. With the first scan s0 of
a column, bank b holds scans s0 + j and s0 + j + 8 with j = (b - s0) mod 8, so
port 0 serves lane j and port 1 serves lane j + 8. Each read unit steps
q = round(sqrt(k^2 + a^2)) incrementally, because q rises by 0 or 1 as k
rises by 1. It keeps the residual r = k^2 + a^2 - q^2 and steps q when r
exceeds q. The weight, the half-word select and the mute bit travel down the
pipeline with the pixel, so a lane change between columns never meets a pixel
in flight.

.. list-table:: Pipeline of one pixel
   :header-rows: 1

   * - cycle
     - step
     - place
   * - 0
     - arbiter grants the 16 reads or the pending window write
     - engine centre
   * - 1
     - addresses at the macro pins from the read units' registers
     - read units
   * - 2
     - macro read, data about 0.6 ns after the falling edge, captured in the face register
     - macro face
   * - 3
     - half-word select and 16x4 apodization multiply
     - macro face
   * - 4
     - the products of the faces that share a channel are added
     - vertical channel
   * - 5 to 7
     - adder tree
     - middle channel
   * - 8
     - pixel written to the output FIFO
     - east region
   * - 9
     - pixel offered on ``m_axis``
     - east edge

A pixel is offered 9 cycles after its reads are granted, against the 12 that
the requirements allow. Neither the arbiter nor the tree can be pipelined further,
because the 16 reads and the write are resolved in the cycle before the
address registers.

Throughput
~~~~~~~~~~

A column needs 256 issue cycles. A window write stalls all 16 reads for a
cycle, because every port 0 is busy when the aperture is 16. A scan brings
128 words. While a column issues, the arbiter grants at most 128 writes and
then holds the window writer until the column has issued its last pixel. A
column therefore takes at most

   256 + 128 = 384 cycles

against the limit of 400, a margin of 16 cycles (4%). Without the quota, a
linearizer that is still building its 16-scan lead writes at the input rate,
and with 320-sample A-scans a column takes about 427 cycles. Input that the
block cannot take is pushed back through ``s_axis_tready``. With 320-sample
A-scans the input would supply one scan every 320 cycles, so the engine, at
384 cycles a column, sets the rate.

The window holds 32 scans and a column uses 16, so the linearizer can run up
to 16 scans ahead. Scan m may be written once every column that reads scan
m - 32 has issued its last read. A column starts once all its 16 scans are in
the window. At the end of a line the columns of the old line finish before the
first scan of the new line is written, so two lines never mix.

Self-test
---------

March C- runs on all ten macros in parallel at functional timing. Each read is
made on both ports at the same address one cycle before the write to that
address, and both words are compared at the macro face. The cycle count is

   512 (w0) + 4 x 1,024 (read and write elements) + 512 (r0) = 5,120

plus three settle cycles before the first element, three drain cycles after
the last and the register write that starts the test. The testbench measures
5,129 cycles from the start write to ``mbist_done``, against the limit of
5,500 (a margin of about 7%). The backgrounds are all zeros and all ones, so
faults between bits of one word are not targeted. Stuck-at, transition and
coupling faults between words are detected, as the reference "Memory fault
models and March test coverage" lays out for March C-. Reading both ports on
every read is what lets a stuck-at fault on either port's read path show:
with reads alternating between ports, one port would read only zeros.

Checker
~~~~~~~

The read data is valid only from about the falling edge, so the compare is
split over two edges. At the first, each face registers one mismatch flag for
each byte of its port, which is the byte compared with the expected
background and reduced by one 8-input OR. At the second, the four flags of
each port are ORed into that port's sticky fail bit. The two ports of a
turned bank sit on opposite faces about 416 um apart, so each port keeps its
own flags and sticky bit, and only their OR travels to the controller.

.. list-table:: Pipeline of one self-test read
   :header-rows: 1

   * - cycle
     - step
     - place
   * - n
     - address, ``bist_en`` high and ``bist_we`` low at the macro pins
     - macro pins
   * - n + 1
     - macro read with ``bist_ebit`` as the expected background, four byte flags a port registered at the edge that ends the cycle
     - macro face
   * - n + 2
     - ``bist_check`` high, flags ORed into the sticky bits at the edge that ends the cycle
     - macro face
   * - n + 3
     - sticky bits seen by the controller in MBIST_STATUS FAIL and, after the last read, in ``mbist_fail``
     - controller

The controller delays ``bist_check`` by one cycle more than ``bist_ebit``. The
clear needs no delay, because it acts at the first edge after a start and no
flag is checked before the first read of up(r0,w1). The drain of three cycles
lets ``mbist_done`` rise only after the last compare has reached the sticky
bits. The split adds 81 flops: 80 flags (four for each port of each macro),
which are datapath registers without reset, and one strobe stage in the
controller. Registering the data itself would take 640 flops.

In run signoff-2 the half-cycle path into a sticky bit, which then held the
32-bit compare, the strobe and the sticky update, had 1.086 ns of setup slack
at ss (``u_window.u_bank3.u_macro`` to ``u_checker.fail1_q``). That is too
little for the 10 ns period of the 100 MHz grade, which the same layout must
also meet. One XOR and an 8-input OR now sit in front of the flags, and on
the layout of run route-7 these paths lie more than 0.6 ns above the worst
path at ss. Like every figure on the macro's read path, that rests on the
kit's typical macro view.

The sum of the settle and drain cycles is kept even, so that a test takes an
odd number of cycles. Register writes take effect only at every other
``clk`` edge, and the testbench clears HELD at the last edge at which a test
holds the sample stream back.

Select switch
~~~~~~~~~~~~~

The self-test select ``u_mbist.bist_sel_q`` rises at the edge at which a start
takes effect and falls when the test ends. It switches the multiplexers in
front of all twenty macro ports. Both sign-off modes hold it by case analysis,
so no sign-off mode times a switch, and at the first rising edge of ``clk``
after a switch every macro pin may take the value that either select gives
it. No checker flop sees the select itself, but the byte flags take what the
macros return for that access one edge later. A switch is safe because
nothing that such a mix can do is ever observed. With the switch at edge S,
the exact condition is this:

- When a test ends, every port of every macro is deselected (``csb0`` and
  ``csb1`` high) in the cycle after the switch under both values of the
  select, so no macro makes an access at S + 1.
- When a test starts, every port is deselected in the cycle after the switch
  under the new value, because ``bist_en`` is still low. Under the old value
  the bank ports that the engine issued to in the start cycle read or write
  at S + 1.
- Such a write cannot change a result, because the first March element,
  up(w0), writes every word of every macro before any word is read. Its
  first write reaches the macros at S + 4, after the three settle cycles.
- The data of such a read is dropped. It reaches the byte flags at S + 2 and
  could reach a sticky bit only at S + 3, but ``bist_check`` is low in both
  cycles after the switch. It first rises two cycles after the first read of
  up(r0,w1), more than 512 cycles later. ``bist_flush`` is high in the switch
  cycle, which empties the engine's pixel pipeline and the capture buffer's
  read stages, and the halted engine keeps its pipeline empty until the test
  ends, so the data reaches no pixel.
- At S + 1 the byte flags take the data of the access made at S, under a
  settled select, and the sticky bits take nothing from the flags. At a start
  ``bist_clear`` clears them. At an end ``bist_check`` has been low since
  S - 1, and the controller took the sticky bits into ``mbist_fail`` and
  MBIST_STATUS at S and samples them again only in the next test.
- The test passes.

The stronger condition, that no port enable is active in the cycle after the
switch, does not hold at a start in mid-traffic. The read units register
their port enables from the issue of the start cycle, and the engine halts
only in the next cycle, when ``bist_flush`` and ``bist_busy`` are high. The
window writer passes these enables to B0 to B7 without the busy gate that the
capture buffer puts on C0 and C1, so the bank ports issued to in the start
cycle stay selected under the old value, and the rules above are what make
those accesses harmless.

Note that the image stream does not stop at a start. The pixels already
queued and the zero padding of a cut column still leave while the test runs,
as :doc:`interface` describes under "Self-test start in mid-traffic", and no
beat follows that column's TLAST until the test ends.

The condition covers the first edge after a switch. By the next edge the
select must have settled, and the flow, which leaves the select free, times
it as a single-cycle path. On the layout of run route-5 the paths from the
select to the 530 macro pins behind the multiplexers gave the slacks below.
They rest on the kit's typical macro view and are therefore estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ns)
     - hold slack (ns)
     - endpoints
   * - ss_100C_1v60
     - 5.097
     - 1.975
     - 530
   * - ff_n40C_1v95
     - 9.662
     - 0.683
     - 530

``make select-check`` runs the select testbench, which asserts every rule
above at every switch, on the RTL and on the placed netlist, each with the
planted breaches that it must catch. ``make signoff`` runs it on the routed
netlist and reports the select's slack on the routed layout at the slow and
fast corners.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional and self-test
     - scan shift
     - contents
   * - ``clk``
     - ``clk``, south edge
     - 10 ns (100 MHz grade) or 12.5 ns (80 MHz grade)
     - 50 ns
     - everything but the AXI4-Lite slave
   * - ``axil_clk``
     - ``axil_clk``, south edge
     - twice the core period, rising with every other rising edge of ``clk``
     - 50 ns
     - AXI4-Lite handshakes and holding registers

Both clocks are created on their ports and timed together, because the chip
divides ``axil_clk`` from the core clock. A register access crosses into the
core as a toggle and takes effect in exactly one core cycle. The constraints
take the core period from ``SAFT_CORE_PERIOD_NS`` (10 ns unless it is set),
and ``design.json`` and ``design_80mhz.json`` give the periods that the
testbench and the power workload run at. Setup uncertainty is 3% of each
period, but never below 0.375 ns on ``clk`` and 0.75 ns on ``axil_clk``, the
figures of the 80 MHz grade, so both grades have 0.375 and 0.75 ns and shift
has 1.5 ns. Hold uncertainty is 0.05 ns. Between the two clocks 0.25 ns more
is added to both, for the skew between the two clock ports that the chip must
hold.

The resets are asynchronous inputs with a maximum delay and no hold check.
In ``func`` and ``bist`` the bound is one core period, 10 or 12.5 ns. In
shift it stays 12.5 ns at both grades, the figure that the chip has been
given since version 1.0.

The toggles of the crossing and their copies are cleared only by the core
reset. An AXI4-Lite reset alone therefore never makes the core see a change
and replay the last access. The AXI4-Lite reset is passed through two
``axil_clk`` stages with no asynchronous path (``u_rst_axil``), and that
synchronizer's output clears the slave's registers. It therefore changes only
just after an ``axil_clk`` edge, and every change that the core sees on the
crossing is a timed path. The two response valids are the exception. A third
synchronizer on ``axil_clk``, the response hold (``u_rst_axil_resp``), is
asserted as the pin falls and released at the second or third ``axil_clk``
edge after it rises, and it alone clears ``bvalid_q`` and ``rvalid_q``. It
also clears the three readies, together with the slave's synchronized reset
and the core reset, because a master reset by the same net drops its valids
only after its own delay, and a ready still high at the next edge would take
a transfer after the pin has fallen. The valids therefore fall with the pin, as the AMBA AXI protocol specification
asks of a slave in reset (the reset section of its signal descriptions), and
are released only at an edge. WAIT_ACK moves to RESPOND, and sets a valid,
only at an edge at which the hold is released, so no response is offered
while the hold lasts. ``axil_rst_n`` must stay low for at least two
``axil_clk`` periods, which the integration notes require, so the slave's own
synchronizer always samples it. No register that a ``clk`` register samples
clears early, so the crossing stays timed. The core
reset is asserted asynchronously and released through a two-stage
``reset_sync``. In scan test mode all three synchronizers are bypassed.

The core reset clears the request toggle, the register file's copy of it and
the read word at no fixed time against an ``axil_clk`` edge, so no
``axil_clk`` register samples them directly. The register file samples the
agreement of the two toggles, and the read word, at every ``clk`` edge in
registers without reset (the word only while the slave waits for the answer),
and keeps the sample of the edge before. The slave opens a channel only when
both samples show the toggles equal, and answers only when they also hold
the same word, which it loads as RDATA. It never answers at the first
``axil_clk`` edge of a wait, whose older samples were taken before the
transfer and still show the last answer (design review V2). A clear can
reach at most one of two samples, both samples of the second edge were taken
after the transfer, and the reset bound of one core period has every clear
in place by then, so an answer is the word or 0, and the state, the valids
and RDATA take their decision from registers alone. This costs the response
one ``axil_clk`` cycle. The ready outputs are
cleared by the core reset asynchronously, because no port may accept a
transfer while the core is in reset, so a handshake that meets the fall of
``rst_n`` can be seen differently by the master and the slave (review V3). The
integration notes therefore ask for ``rst_n`` to be asserted only while the
master offers no handshake, and the slave takes a transfer only where a valid
pin and its ready are both high at the edge, so with the valids low the
readies' clear reaches no decision.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - self-test select
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - core period and twice it
   * - ``bist``
     - 0
     - 0
     - 1
     - core period and twice it
   * - ``shift``
     - 1
     - 1
     - free
     - both 50 ns

The flow itself times one set of constraints with ``test_mode`` and
``scan_en`` free, each given 40% of the core period as input delay, so that
placement and repair see the functional paths, the shift paths and the reset
bypass together. Sign-off times the three modes above. One path of that set
is left out: from ``test_mode`` through the scan-out gate to ``scan_out[7]``,
whose port budgets take 12 ns of the 10 ns between a ``clk`` edge and the next
``axil_clk`` edge. It missed by about 4 ns in every layout, and the flow's
repair, which keeps or takes back its changes by the worst path, was steered
by it (design review G16). ``test_mode`` is held in every mode that sign-off
times, where the path does not exist.

Full scan uses 8 chains, with chains 0 to 6 on ``clk`` and chain 7 on
``axil_clk``, so no chain crosses a clock. Every clock gate is an ``sdlclkp``
whose SCE input is driven by ``scan_en``.

Port budgets
------------

Every data and valid input is registered right behind its pin, and every
output leaves from a register, so the budgets below leave most of the period
inside the block. ``s_axis_tvalid`` also reaches the HELD flag, whose edge the
interface fixes, so that path has no stage and is met by placement alone.
``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid`` also reach the
slave's state register and request toggle through two gates, because a
transfer takes place only at an edge where a valid and its ready are both
high. The
figures inside are those of the 100 MHz grade, and the 80 MHz grade leaves
2.5 ns more on the core ports and 5 ns more on AXI4-Lite.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside
     - left inside (period less budget and setup uncertainty)
   * - sample stream
     - 5.0 ns each way
     - 4.6 ns
   * - image stream
     - 5.6 ns each way
     - 4.0 ns
   * - AXI4-Lite
     - 12.5 ns each way
     - 6.75 ns
   * - self-test status
     - 6.25 ns
     - 3.4 ns

The three ready inputs ``m_axis_tready``, ``s_axil_bready`` and
``s_axil_rready`` are not registered. A registered ready lets a master drop or
repeat a beat, so each one drives the load enable of a two-entry output buffer
directly, within the 4.0 ns and 6.75 ns left inside. ``s_axis_tready`` leaves
from a register, and a two-entry skid buffer keeps the beats accepted in the
cycle it falls. ``m_axis_tready`` also decides whether the output credit
count falls by one. Both counts are formed from registers ahead of it, so
the port reaches the counter through one multiplexer. Placed at 10 ns with an
adder behind the port, that path missed by 1.0 ns (run place-4).

Floorplan
---------

The ten macros cover 10 x 683.1 x 416.54 um, or 2.85 mm2, and the cells were
planned at about 0.45 mm2. Utilization here is cell and macro area over the
core less the keep-out. At 46% the core less the keep-out must be
3.30 / 0.46 = 7.17 mm2. With a width W, a height W / 1.6 and a keep-out of
W / 6 on a side,

   W^2 / 1.6 - W^2 / 36 = 0.597 W^2 = 7.17 mm2

gives W = 3,466 um, a height of 2,166 um and a keep-out of 578 um. The
sign-off figure divides by the whole core and therefore reads about 44%.

The outline was frozen at RTL freeze from the synthesized netlist of that
time, which had 305,603 um2 of cells. With the 2,845,385 um2 of the macros,
46% over the core less the keep-out, and a margin of ten sites and two rows
between die and core, the derivation above gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 3,399.400, 2,124.320
     - 3,399.40 x 2,124.32 (7.221 mm2)
   * - core
     - 4.600, 5.440
     - 3,394.800, 2,118.880
     - 3,390.20 x 2,113.44
   * - keep-out
     - 2,832.680, 1,555.840
     - 3,399.400, 2,124.320
     - 566.72 x 568.48

The floorplan script holds these figures whatever the netlist's area, and
reports the utilization that the synthesized netlist reaches on them (46.0%
for the netlist of run route-5, before scan, repair and the clock tree add
their cells). The floorplan check in CI holds the placed design to them.

::

   north +----------+--------------------------------------------+---------+
         |          |  B4      B5      B6      B7     (north row)|keep-out |
         |  C1      | p|    |p p|    |p p|    |p p|    |p        |         |
         |          |==== adder tree, column sequencer ==========|---------|
   west  | ingest   | p|    |p p|    |p p|    |p p|    |p        | image   | east
         | tracker  |  B0      B1      B2      B3     (south row)| output  |
         |  C0      |     linearizer feeds the port-0 channels  |  FIFO   |
         +----------+---- AXI4-Lite, register file, self-test, scan -------+
   south

The eight banks stand in two rows of four, turned 90 degrees, so that each
macro's port-0 and port-1 faces are its west and east sides. A turned bank is
416.54 um wide and 683.1 um tall. Neighbouring banks are mirrored so that
faces of one kind share a vertical channel. The channels between the first
and second and between the third and fourth columns carry port 0 (writes and
lanes 0 to 7), and the middle and the two outer channels carry port 1. Each
face has its read unit, face register, multiplier and channel adder, so the
half-cycle read path is a few tens of microns long. The four bank columns
with five channels of at least 80 um take 4 x 416.54 + 5 x 80 = 2,066 um,
which fits between the capture column and the keep-out. The middle horizontal
channel holds the adder tree and the sequencer, and its output runs east to
the image FIFO under the keep-out. C0 and C1 stand at the west edge with the
ingest, tracker and linearizer between them and the banks. The AXI4-Lite
slave, the register file and the self-test controller sit along the south
edge near their pins. The macro has signal pins on all four sides, so every
macro stands at least 20 um inside the core edge.

Pins use met2 on the south edge and met3 on the east and west edges, each on
the kit's own grid of its layer (met2 at x = 0.23 + 0.46 i um, met3 at
y = 0.34 + 0.68 j um), where the chip's router meets them. The other pins of
each edge are spread eight tracks apart on both sides of the middle. The two
clock pins stand on met4 near the middle of the south edge, ``axil_clk`` at
x = 1,699.70 um and ``clk`` 3.68 um east of it, each on the met4 track
halfway between two reserved tracks. A clock pin on met2 would break the
first manufacturability rule, because the router draws the pin's own layer
over it and the net from the pin lies above the last buffer level.

Inside the block the horizontal met3 tracks are moved by 0.17 um, to
y = 0.51 + 0.68 j um. In every row whose cells stand in R0, these tracks then
run over the met1 tracks at 0.51, 1.19 and 1.87 um from the row's bottom edge,
where the input pins of the clock inverters and the clock pin of sdlclkp_4
are entered, so that the router can stack its vias straight up from such a
pin to met3. The pins keep the kit's grid.

Power
~~~~~

The grid has rails on met1, vertical straps on met4, horizontal straps on met5
and a macro grid for each macro. The macro's supply pins are four met4 bars
along its short sides, which run horizontally in a turned bank, parallel to
the core's met5 straps. The macro grid therefore lays met5 straps across the
bars of every macro at positions taken from each instance's pin shapes, and
joins them to the core grid. The block is fed at met5 pins at both ends of
each met5 strap, and the drop analysis uses those pins as its sources. The
straps stop at the keep-out, so those of the band beside it end at the
keep-out's west edge, and their east pins stand there, where the chip's grid
runs round the monitor. Every strap is therefore fed at both ends.

The allowed drop is 2% of 1.8 V, or 36 mV, on each rail. The chip's grid up
to the block's pins and the block's own grid are two levels whose drops add,
so the 2% is shared out: the block takes 1.5% (27 mV) from its pins, and the
chip must deliver the supply to every pin of the block within 0.5% (9 mV).
The sign-off configuration holds the block's drop to its 1.5% by a goal,
beside the 2% limit. The requirements assume 8 mW for each macro at 80 MHz,
10 mW at 100 MHz. The locked limits give 10 mW for both grades, and the
sign-off's power analysis adds it to the macro's own Liberty power (5.6 mW on
the 10 ns workload), so each macro counts 15.6 mW there.

A met5 strap fed at both ends carries its current at most half the block
width, about 1.7 mm. The macros draw most of the current. Each rail reaches a
macro through one of its two bars, the one under its met5 strap, because the
grid generator keeps only one strap of each vccd1 and vssd1 pair of bars
3.4 um apart, and the drop analysis ties the macro to the middle of that bar.
With the grid of version 1.2 the worst drop was 1.71%, and 16 mV of its
30.8 mV lay along the bar (run ir-1). The met5 straps and their pins stay as in
version 1.2, because the chip runs its own met5 beside them, so three
additions on met4 hold the block's share (run ir-2):

- the via array under each strapped bar is split into tiles of four cuts, so
  that the bar's met4 carries current beside the strap, where the analysis
  would take one array as one via at its centre,
- each strapped bar is widened on met4 to 2.14 um, up to the macro's
  obstructions and at the 0.40 um wide-metal spacing from them, which the
  router takes,
- met4 ties stand in free strap places between the reserved tracks, in the
  channels of the two macro rows, and join the met5 straps of their net and
  nothing below. Each net takes one place of each 25.76 um period. Version
  1.3.1 gave vccd1 a second, which version 1.4 no longer needs (run power-2).
  No met4 can reach the bars themselves from outside the macro, past its
  obstructions.

``flow/macro_bars.tcl`` and ``flow/grid_ties.tcl`` add them after the grid
generator. The 184 ties take 16% of the met4 capacity that global routing
counts (22% with the 278 ties of 1.3.1), so they stay out of the margins and
of the channel between the rows, where they lowered the drop by at most
0.4 mV and took the met4 that the upper clock tree needs. ``make ir-estimate`` estimates
the drop of the placed layout from the instance power of an earlier sign-off
run, for floorplan decisions. The figures of the current layout at both
grades are in the README, and those at the requirements' macro power in the
integration notes.

Version 1.4 draws less. The macro's view charges 13.8 pJ on each edge of each
port's clock whatever its select holds, so a port clocked in every cycle
draws 2.76 mW at 100 MHz. Each port of each macro therefore has its own
clock gate in ``sram_512x32``, enabled by the port's select, which leaves
registers and settles a full cycle before the edge at which the macro
samples it, or by the self-test select, which opens every gate, with
``scan_en`` as its test enable. In the workload the bank ports carry an
access in 52.8 to 56.9% of the cycles and the capture ports in 33.4 to
54.3%, and the macros' own power falls from 55.9 to 29.6 mW. A gated port
keeps its last read data where the model drives unknown data after every
edge, and no register takes read data in a cycle without a read: the face
registers load on capture, the capture read registers on their read stage
and the checker flags only in a self-test. Registers that load in few
cycles (the output FIFO, the linearizer's word slots, the ingest skid
buffer, the tracker's peak and result registers and the register file's
read data, 904 in all) stand behind 31 more gates, the engine's multiplier
inputs hold still without a read, and a flow step downsizes cells with slack
to spare on the global routes. ``make gate-check`` holds every access to its
clock edge, and ``make power-estimate`` estimates power and drop before
routing. The workload draws 188.8 mW at 100 MHz against 223.6 mW in 1.3.1
(run power-2).

Over the block, met5 carries the grid alone, because the requirements let met5
carry only the power grid. The abstract gives every met5 strap of the block as
a shape of its supply pin and holds no other met5 shape. The chip may
therefore run its own met5 power straps over the block between the block's
straps, at the met5 spacing (1.60 um) from them, and may join a strap of the
block where it continues it past the strap's end. No signal of the chip uses
met5 over the block. The abstract also covers via4 over the block, so the
chip's met5 meets the block's grid only where it continues a strap and never
drops onto the block's met4, whose supply and signal wires the abstract does
not show.

Clock tree
~~~~~~~~~~

``clk`` reaches 6,852 sinks in version 1.4 (6,832 registers and 20 macro
clock pins), and 6,853 in versions 1.5 and 1.6, with the register that keeps
CTRL.ENABLE of the previous edge (a spare flop in 1.5). Version 1.7 adds 212:
146 for the copy of TEMPLATE and GATE in the ingest and 66 for the register
file's samples of the answer, 7,065 in all. ``axil_clk`` reaches 102
registers up to version 1.5, 104 in version 1.6 with the two flops of the
response hold, and 105 in version 1.7 with ``waited_q``. The registers of ``clk`` lie in a band about the
middle channel, from the west edge to x = 3,000 um, and those of ``axil_clk``
near the middle of the south edge. The tree is built in four parts.

Trunk. A clkinv_16 beside the ``clk`` pin drives a met4 trunk 1.2 mm north to
a second clkinv_16 in the middle channel, at the median x of the loads. At
the slow corner with max RC the trunk has 0.157 ohm and 0.148 fF per um, so
185 ohm and 175 fF in all, and its own delay is 0.5 RC = 16 ps. The trunk
therefore needs no repeater, and its delay is set by the inverter driving
its 0.25 pF, about 0.30 ns.

Clock gates. Every gate is an sdlclkp_4. Before the tree is built the
registers of each gate are split into groups of at most 8 within 40 um, and
each further group gets a copy of the gate beside it, with the same enable
and test enable. A gate then drives its group alone within the slew limit,
and no register waits behind a tree under its gate. The 203 gates of the
version 1.4 netlist, 20 of them at the macro ports, become 1,144 (941
copies), where the 152 of version 1.1 became 873 in run route-5. The macro
port gates drive one pin each and are not split.

Tree. Below the root the tree builder builds an inverter tree of clkinv_16
alone on clusters of up to 32 sinks within 100 um, the gates counted as
sinks, with a bound of 0.3 ns on skew and 0.18 ns on the slew at the sinks
at the slow corner (0.2 ns up to version 1.6). A gate passes the slew of its
clock input on to its registers, and with 0.2 ns one gate of the 1.7 layout
gave its registers 120.3 ps at the typical corner, over the 120 ps that
sign-off's goal keeps for a spare flop. Where the smaller clkinv_8 was allowed too, the
builder put it on long branches to the west edge (0.59 ns of slew), and
those registers came 0.3 ns late. The ``axil_clk`` tree is built the same
way and then delayed at its root with clkdlybuf4s25_2 cells until one more
cell would take its mean latency past that of ``clk``, because the clocks are
timed together and a shallow ``axil_clk`` tree would need about 1.7 ns of hold
buffering on the crossing at the slow corner.

Macro clock pins. Each port of each macro has its own clock gate, an
sdlclkp_4 inside ``sram_512x32`` whose output drives the macro pin alone (see
Power). The gates, not the pins, are taken off the clock net before the tree is
built, and afterwards each gate is placed at its macro pin and hung on the tree
net whose arrival comes nearest the registers' mean less the gate's delay
(0.45 ns), counting 0.3 ns a millimetre of the way to it. Each macro branch
therefore keeps one stage, as the buf_8 of version 1.3.1 gave it, and the pin
arrives with the registers. A gate in front of such a buffer would have added
0.35 to 0.5 ns to the insertion delay and to the half-cycle read paths. A tree
net takes the gates of one macro at most, because a leaf that took the
buffers of both capture macros rose to 0.56 ns of slew. The tree step stops
where a macro pin is not driven alone by a gate, and the clock report fails
a routed layout where a pin is not, or where a pin arrives more than 0.5 ns
from the mean of the ungated registers.

The expected insertion delay at the slow corner, with the 5% late derate, is
the sum of the stages of the latest path. The tree builder keeps every path
below the root at an even number of inverters, so that every sink sees the
clock unturned, and the macro gates are hung only on nets that carry it
unturned. In run route-5 the latest sink of ``clk`` is an ungated capture
register in the middle channel between C0 and C1, 1.0 mm west of the root:

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ns)
   * - port, driven by buf_4 into the trunk inverter's 0.044 pF
     - 0.16
   * - trunk inverter and 1.2 mm of met4 (0.25 pF)
     - 0.29
   * - root inverter
     - 0.24
   * - tree, 8 levels of clkinv_16 at 0.14 to 0.44 ns, the last driving 13 registers
     - 2.38
   * - total
     - 3.07

In route-4 the latest sink was a gated register behind six tree levels and
its gate copy (0.50 ns). In route-5 it is an ungated register behind eight
levels, because the builder delays the ungated branches to meet the gated
ones within its 0.3 ns aim on skew. Run route-5 gives 2.657 to 3.075 ns on ``clk`` with a mean of
2.900 ns by the clock report, macros included, and 2.537 to 2.554 ns on
``axil_clk``, against the limit of 3.5 ns. Route-4 gave 2.546 to 2.967 ns
with a mean of 2.811 ns. The tree builder took the same settings and sinks for both, and its
tree moved with the registers' positions by 0.1 ns (see run route-5). The
layout of version 1.4 gives 2.768 to 3.182 ns on ``clk`` with a mean of
2.983 ns, its 20 macro pins within 0.118 ns of the mean of the ungated
registers, and 2.888 to 2.895 ns on ``axil_clk`` (run release-1.4). The
0.42 ns between the latest sink and the limit is about the latency swing that
placement changes caused in run route-1. The worst clock-pin slew is 0.21 ns
at the slow corner by the flow's timer, and 118 ps at the typical corner by
sign-off (run signoff-3), which allows 150 ps.

Tree nets above the last buffer level are routed on met3 and met4 only.
After timing repair every cell with a pin on such a net (the tree's
inverters, the gates, the macro port gates and the delay cells of ``axil_clk``,
1,281 cells in run route-5) is moved into the nearest R0 row with two free
sites on each side and fixed there, where its input pin meets a moved met3
track (see Floorplan). Before detailed routing each pin of those nets gets a
fixed via stack from the pin straight up to met3, at a point on a met2 track
and a moved met3 track, with a via on the pin's met1 where it has met1 and a
contact inside its li1 otherwise. The router joins the stacks on met3 and
met4. A net that still has met1 or met2 wire is taken up, stacked on the next
access point and routed again, for up to four rounds, and
``reports/clock_layer_repair.rpt`` names each net that a round took up
(run rule-2).

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - how it is met
   * - clock nets above the final buffer level on met3 and met4 only
     - layer range of the tree's upper levels in global and detailed routing, met3 tracks moved onto the met1 tracks of the clock pins, every cell of those nets fixed in an R0 row, the clock pins on met4, and a straight via stack from each pin of those nets to met3 before detailed routing
   * - one site of padding on each side of every cell with six or more signal pins
     - ``set_placement_padding`` on the masters found by counting signal pins in the LEF, before every legalization
   * - every fourth met4 track outside the macros stays empty
     - a routing obstruction of one wire width on those tracks, counted from the first track of the core, with the met4 straps and pins between them, and an open stretch on every free part of those tracks in the abstract's met4 cover

The block's router keeps its met4 at the met4 spacing (0.30 um) from the
obstruction, so outside the macros nothing of the block comes within 0.45 um
of a reserved track. The abstract covers met4 over the block less the keep-out
and leaves each free stretch of a reserved track open over a wire and its
spacing on each side, 0.30 + 2 x 0.30 = 0.90 um centred on the track. The
stretches are found as the rule report finds them. In the layout of run
route-5 the 922 reserved tracks give 2,052 open stretches. 357 of the tracks
pass beside the macro columns and cross the block from the south edge to the
north edge or, east of x = 2,832.68 um, to the keep-out. Each of
the other 565 is cut by a macro column into three stretches, of which the one
in the middle channel has no way out, since the abstract covers every cut
layer.

A script of the project's own reads the routed database and reports every
breach of the three rules. That report is a hand-off view.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fault found after tape-out can be
mended by a change of the metal and via masks alone. A late fix lands next
to the registers that it changes, so the groups are placed to cover the
registers. After global placement and timing repair, a greedy cover takes,
again and again, the 10 um bin that holds the most registers not yet within
140 um of a chosen site, until every register is covered. Each site gets one
group, detailed placement makes the group legal with the rest of the cells,
and the group is then fixed. The 10 um between the cover's 140 um and the
aim of 150 um is left for the legalizer's moves.

A site is taken only within 70 um of a register that ``clk`` reaches through
buffers and inverters alone, so that a spare flop finds an ungated leaf net
within 100 um. The tree builder puts every such register on a leaf net that
drives registers alone (all 2,733 of them, on 255 leaf nets, whose sinks span
at most 95 um within the 100 um cluster bound and whose drivers lie a median
28 um from their farthest sink). The register's own clock pin is therefore a
pin of that leaf net. The 30 um left of the 100 um is for the flop's place in
its group (about 6 um), the group's legalization (up to 17 um) and the
register's moves in the later stages (14 um for 99% of them). These seldom
add up, and the clock report checks the result on the routed layout. A register
farther than 210 um from every ungated register cannot also lie within 140 um
of a site. Such a register gets the site nearest to it that the rule allows,
within one bin, and the cover lists it in the placement log. On the layout of
run route-7 the cover gives 49 groups and leaves no register beyond 140 um,
while in run route-6 it left 40 registers of the AXI4-Lite slave, the farthest
214 um from its group. The pool keeps at least 49 groups, the 490 cells
planned for metal-only changes. Where the cover needs fewer sites, it is run
again at a radius one bin smaller each round, starting from the chosen sites,
until there are 49, so the added groups go to the registers farthest from
every group. On the placement of version 1.6 the cover needs 45 sites, and
four more cover the registers beyond 130 um. On that of version 1.7 it needs
50 sites, so the pool has 50 groups.

Each group holds the cells below and one conb_1 tie cell. The mix follows
the fixes that this design is most likely to need: a condition or enable of
the wrong polarity, an extra term in an enable, a valid or a next-state
equation, a choice between two sources, a comparison, and a pipeline or
state bit.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - used for
   * - inv_2
     - 2
     - a condition, enable or reset of the wrong polarity
   * - buf_2
     - 1
     - a longer net or a hold fix
   * - buf_8
     - 1
     - a stage of a long repeated wire, which a buf_2 drives only about 280 um within the slew limit
   * - nand2_2, nor2_2
     - 1 each
     - an enable or a valid qualified by one more condition
   * - a21o_2
     - 1
     - an added term in an enable or a next-state equation (AND-OR)
   * - mux2_2
     - 1
     - a bypass, a register that holds its value, or a choice of source
   * - xor2_2
     - 1
     - a comparison, a conditional inversion or a counter bit
   * - sdfrtp_1
     - 1
     - a pipeline stage or a state bit with an asynchronous reset

With 49 groups that is 490 spare cells and 49 tie cells, and with the 50
groups of version 1.7, 500 and 50. The spares alone
are 1.22% of the 40,298 functional cells of the placed layout of run route-7
(fill, decap and tap cells aside). The floorplan check holds that figure. The cells of a group
stand in two rows centred on its site, with the flop in the middle of the
lower row. Every input of a
group, the flop's reset included, is tied low through the group's tie cell,
so the flop's output is known from power-up, and every output is left open.
The cells are named ``spare_gNN_ROLE`` (``spare_g07_mux2``) and the tie net
``spare_gNN_tie_lo``. The spare gates and the tie nets are kept from the
resizer by dont_touch. The flops are left free, because a flop held by
dont_touch stops the tree builder, and with nothing on their outputs no
repair touches them. The spare flop has six signal pins, so it gets the
padding of rule 2. It is a scan flop outside the chains, with SCD and SCE
tied low, so a change that uses it can also take it into a chain.

A change clocks a spare flop from a leaf net of the same clock, a net that
drives registers only, chosen by its gating before its distance. A flop that
must see every edge takes the output of a last-level inverter of the tree
whose loads are all registers. A flop that may share an enable takes the
output of a clock gate copy with that enable, since a copy of another gate
would hold the flop whenever that gate's enable is low. Rule 1 covers the
nets above the final buffer level, so the new met1 and met2 wire of a leaf
net keeps the rule. The clock must never be taken from a net that drives
another tree cell or a gate input (a net above the last level), because its
new wire would then breach rule 1. Every group must lie within 100 um of a
pin of an ungated leaf net on the routed layout, measured from the clock pin
of its flop. Before the clock rule of the cover, five of 47 groups were
farther (the worst 221 um). In run route-7 every one of the 49 is within
70.1 um. A gate copy drives up to 8 registers, and its
sdlclkp_4 output rises by about 2.7 ps of slew per fF at the typical
corner, so the 30 ps between the worst clock-pin slew (118 ps in run
signoff-3) and the limit of 150 ps leaves room for a flop and about 50 um of
wire. The changed layout must pass the clock checks and the rule report
again.

The floorplan check holds the groups to their mix, ties, open outputs and
fixed placement, the spare count to 0.8 to 1.5% of the functional cells, every
group to within 80 um of an ungated register and every register to within
150 um of a group. A register that lies too far from every ungated register
for the 150 um must lie within its distance from the nearest one less 40 um.
The clock report traces the ungated part of ``clk`` on the routed layout,
lists each group with its distance to the nearest leaf pin and that net, and
fails when a group is farther than 100 um (``CLOCK_SPARE_LIMIT_UM`` lowers the
limit, to see it fail). Scan, padding, equivalence, LVS and the rule report
take the spares as they are, and no sign-off check needs an entry for them.

Version 1.2 made HELD and the version in ID from 15 spares in 11 groups of
the 1.1 layout, by a change of the metal and via masks alone (commit
f42010e). Version 1.3 is a fresh layout of the same function, in which
synthesis builds that logic like the rest, so every spare group of 1.3 is
free. Version 1.5 is the second use: 6 spares in the groups g09, g14 and g35
of the 1.4 layout, which left 484 free. Versions 1.6 and 1.7 are again fresh
layouts, in which all spare cells are free (490 in 1.6, 500 in 1.7).

Version 1.5
-----------

Version 1.5 (commit e94f11a, run release-1.5) changed two behaviours of
version 1.4 by a change of the metal and via masks alone. ``s_axil_bvalid``
and ``s_axil_rvalid`` became low from the fall of ``axil_rst_n`` (design
review G15), a beat that waits at the edge at which CTRL.ENABLE takes effect
no longer set HELD (review E6), and ID became 0x5AF70103. Its ``rtl/`` and
flow scripts were those of version 1.4, and its function was the patch
``eco/rtl-1.5.patch`` applied to a copy. Six spare cells of the 1.4 layout
carried the change (the table ``eco/spares-1.5.txt``). The valids' clear pins
took the AND of the slave's synchronized reset and the raw pin, so a pulse too
short for the synchronizer released them with the pin's rise, between edges
(review M5).

To build version 1.5, check out commit e94f11a and run ``make signoff``. It
rebuilds the 1.4 layout from that commit's ``rtl/`` and scripts, checks its
placed and routed DEF against the sums of run release-1.4, applies the patch
to the copy and the table to the layout, and signs off the result with its
frozen table. Versions 1.4 (commit 35cb850) and earlier build the same way
from their own commits.

Version 1.6
-----------

Version 1.6 is an all-layer revision of version 1.5, which the chip takes
with a full mask set. Its ``rtl/`` holds the function of 1.5, written in the
style of the rest of the RTL, and one change of the AXI4-Lite slave (the
response hold, see Clocks, resets and modes). Every stage is built afresh
from ``rtl/`` with the floorplan, grid, spare groups, clock stacks, macro port
gates, register gates and downsizing of version 1.4, on the boundary of
version 1.2 (outline, keep-out, pin order, pin shapes and met5 straps), which
``make views`` checks. ID stays 0x5AF70103, because the register map and
every behaviour at the ports are those of 1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (release-1.5)
     - 1.6
   * - ``rtl/``
     - the function of 1.4, with 1.5 as a patch applied to a copy
     - the function of 1.5
   * - release of the valids after ``axil_rst_n`` rises
     - with the AND of the pin and the slave's synchronized reset, at the pin's rise after a pulse too short for the synchronizer (review M5)
     - at the second or third ``axil_clk`` edge after the rise, by the response hold alone
   * - crossing of ``axil_rst_n`` into the valids
     - scheme other, taken on its reason
     - scheme reset, with the response hold's chain as its target (review N3)
   * - spare cells
     - 490 placed, 484 free
     - 490 in 49 groups, all free
   * - sign-off configuration
     - frozen table with goals of 0 cells added, removed, moved and resized
     - no frozen table and none of those four goals (review N4)

The delayed copy of CTRL.ENABLE is a register of the ingest, cleared by the
core reset and scanned like the others, and the HELD term is ENABLE AND that
copy AND ``s_axis_tvalid`` AND NOT ``s_axis_tready``. The response hold is
a ``reset_sync`` with asynchronous assertion, bypassed by ``test_mode``. Its
two flops join scan chain 7 with the rest of the ``axil_clk`` registers. The
reset bound on ``axil_rst_n`` covers the pin's paths to the clear pins of both
slave synchronizers, and the path from the hold's second stage to the clear
pins of the two valids is timed as recovery and removal.

The hold falls between edges, so at the first edge after the fall the state
register can settle in WAIT_ACK or in RESPOND when the core's answer arrives
there. The two codes differ in one bit (WAIT_ACK 2, RESPOND 3), and the
slave's own reset clears either two edges later. A rise that meets the
recovery window of an edge can release the hold one edge later, at the third
edge after the rise. RESPOND still ends at an edge at which neither valid is
high (review M1).

The metal-only stage of version 1.5 checks that its base is the routed DEF of
release-1.4, so it has left the build with its patch, its table, its make
include and its report of the patched paths (review N5). Its scripts stay in
``flow/``: ``eco_patch.tcl`` applies a table of spare cells and net edits to a
database and rewrites the scan chain report, ``eco_placed.tcl`` applies it to
the placed layout for the checks that CI runs, and ``eco_route.tcl`` routes
the changed nets on the routed database. The next metal-only change of 1.6
takes them up with a new make include that checks the placed and routed DEF
of the 1.6 release run by their sums, its own patch of ``rtl/`` applied to a
copy, its own table, and a sign-off configuration with a ``[frozen]`` table
that starts from the rebuilt routed DEF. Commit e94f11a holds the 1.5 files
as a pattern.

Version 1.7
-----------

Version 1.7 is an all-layer revision of version 1.6 (commit af8f5e3, run
release-1.6) that mends three faults of its RTL. Every stage is built afresh
from ``rtl/`` with the scripts of 1.6 on the boundary of version 1.2, which
``make views`` checks. ID becomes 0x5AF70104, because software can tell the
mended behaviours from those of 1.6.

.. list-table::
   :header-rows: 1

   * - behaviour
     - 1.6 (release-1.6)
     - 1.7
   * - request to the core
     - at the edge that ends the slave's ready pulse, whether or not the valids are still high
     - only at an edge where the ready and its valid pins are both high
   * - acknowledge and read word in the slave
     - taken at the first ``axil_clk`` edge after the core answers, from registers that the core reset clears
     - taken from two samples at successive ``clk`` edges that agree, one ``axil_clk`` cycle later
   * - TEMPLATE and GATE of an A-scan
     - as they stand when its first beat leaves the input stage
     - as they stand after the edge at which its first beat is accepted

The handshake. The slave raises its readies for one ``axil_clk`` cycle after
it has registered the valids. A master in reset drops its valids in that
cycle, and the slave's synchronized reset arrives only after the ready edge,
so in 1.6 the ready pulse alone sent a write that was never accepted to the
core (a start in COMMAND, a clear of ERROR or any configuration word). The
valid pins now take part in the decision (Port budgets).

The answer. In 1.6 the slave's state, valids and RDATA register sampled the
core reset's clears at the edge where the response was due, so a fall of
``rst_n`` in that edge's setup window could mix the bits of RDATA or give the
state and the valid different values of one term, and a response could be
lost or doubled. The samples of Clocks, resets and modes replace that path,
and sign-off's crossing check, which judges no reset-domain crossing, is
backed by a testbench of the project's own that moves the clear of each
register bit around an edge.

The configuration point. In 1.6 the tracker latched TEMPLATE and GATE when
the ingest handed the first beat on, which under back-pressure comes hundreds
of cycles after its handshake. The ingest now keeps a copy of both, loaded
when a first beat goes into the skid buffer, and hands the tracker that copy
with the beat, or the live registers when the beat passes straight on. One
copy serves both slots of the skid buffer, because two first beats wait there
together only behind an A-scan of one or two beats, which has no searched
position, so its origin and flags do not depend on the configuration.

The cost, measured on the release run (run release-1.7): 212 more ``clk``
registers (146 for the copy, 66 for the samples) and ``waited_q`` on
``axil_clk``, 28,776 synthesized cells against 28,421, 43,178 placed cells
against 41,656, and 473,410 um2 of cells against 456,888, which also holds
the repair to a setup margin of 0.1 ns that the routed tracker paths asked
for (review V5). The scan chains hold 1,006 or 1,007 flops on ``clk`` and
105 on ``axil_clk``, the placed utilization over the core less the keep-out
is 47.97%, and the workload draws 190.9 mW at 100 MHz against 190.2 mW.

Sizing
------

The aperture is the parameter ``APERTURE``, planned at 16. Above 16 a pixel
takes two issue cycles, so a column takes 640 cycles and misses the
throughput limit, which leaves 12 to 16. The read units are bound to the 16
bank ports whatever the aperture is, so the parameter moves only the lane
tables and the adder tree's inputs.

The first synthesis of the full RTL at ``APERTURE`` = 16 gave 26,732 cells
(26,708 without buffers and ties), 6,836 registers and 152 clock gates, close
to the planned 26,000. The engine and the tracker came out larger than
planned (about 9,600 and 7,000 cells) and the register file smaller. Scan
flops, the scan-enable tree, repair and the clock tree brought the placed
count to 38,092 (run place-3) and the routed count to 39,530 (run
signoff-1), against the 38,000 that the requirements estimate. The netlist of
run route-5 has 26,887 synthesized cells, because the flow constraints now
leave the test pins free, and 39,584 placed cells by sign-off (run
signoff-3): 39,104 functional cells, 721 of them copies of clock gates, and
432 spare cells with their 48 tie cells. A smaller
aperture would only move the design further from that figure, so
``APERTURE`` stays at 16, and the planned size is now about 27,000
synthesized and 39,500 placed cells. The 51,167 tap cells are not counted.
