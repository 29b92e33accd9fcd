Integration notes
=================

Linville-SAFT is delivered as one hard block, ``saft``, with ten SRAM macros
inside. The chip carries two copies, one for each probe pair. This page lists
what the chip must provide and what it can rely on at the block's boundary.
The ports and registers are specified in :doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - requirement on the chip
   * - ``clk``
     - 12.5 ns (50 ns in scan shift)
     - west edge, middle
     - the ADC sample clock
   * - ``axil_clk``
     - 25 ns (50 ns in scan shift)
     - south edge, middle
     - divided by two from ``clk``, rising with every other rising edge of ``clk``

The two clocks are timed together inside the block. The chip must deliver
each rising edge of ``axil_clk`` at the block's pin within 0.25 ns of the
coinciding ``clk`` edge, early or late. That skew is already added to the
uncertainty between the two clocks in the block's constraints, and the
block's hold margins on the crossing rest on it. A chip that cannot hold
0.25 ns must have the block re-timed with its figure.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and may be asserted at any time.
The core reset is released through a two-stage synchronizer, and the
AXI4-Lite reset is passed through two ``axil_clk`` stages in both directions.
Either reset can be applied alone, and the outcome is specified in
:doc:`interface`. Assert ``rst_n`` while the AXI4-Lite master is idle, or
together with ``axil_rst_n``. A core reset that falls within the setup window
of an ``axil_clk`` edge while a handshake is offered can leave that one
handshake undecided, because the slave's ready registers are cleared
asynchronously by the core reset.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - budget outside the block
   * - ``clk``, ``rst_n``, ``s_axis_*``
     - west
     - met3
     - 5.0 ns each way
   * - ``m_axis_*``
     - east
     - met3
     - 5.6 ns each way
   * - ``axil_clk``, ``axil_rst_n``, ``s_axil_*``
     - south
     - met2
     - 12.5 ns each way
   * - ``mbist_done``, ``mbist_fail``
     - south
     - met2
     - 6.25 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - met2
     - 20 ns each way in scan shift

The budgets count from the mean clock arrival at the block's registers.
Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and every
output to drive 20 fF.

Power
-----

The block is fed at met5 pins of ``vccd1`` and ``vssd1`` at both ends of each
met5 strap, where the chip's grid continues. Signals use met1 to met4 only,
so the chip may route met5 over the block outside the straps. The sign-off
drop analysis assumes 8 mW for each SRAM macro and takes the block's own
share of the drop as the whole 2% of the supply on each rail. At the chip
level the drop of the chip's grid up to those pins adds to it.

Keep-out and reserved tracks
----------------------------

The northeast corner of the block, a square of one sixth of the block width,
is left empty for the chip's process and temperature monitor. Every fourth
met4 track outside the macros, counted from the first met4 track of the core,
is left empty for the chip's own routing from the front end to the host.

Metal fill
----------

The block holds filler and decap cells but no metal fill, because fill on
met4 would land on the reserved tracks. The chip's fill step must fill the
block's area outside the reserved met4 tracks and the keep-out, and metal
density is checked only at the chip.

Self-test and scan
------------------

The self-test is started by a write of 1 to COMMAND.MBIST_START and ends
within 5,500 ``clk`` cycles. ``mbist_done`` and ``mbist_fail`` leave on the
south edge, and the pass or fail bit of each macro is in MBIST_STATUS. Scan
uses eight chains. Chains 0 to 6 shift on ``clk`` and chain 7 on
``axil_clk``, both at 50 ns, with ``test_mode`` and ``scan_en`` high.
``scan_out`` is held at 0 while ``test_mode`` is low.

Hand-off views
--------------

``make views`` builds the GDS, the LEF abstract, Liberty at the slow and fast corners, the
netlist, the SPEF, the constraints of each mode, the pin order and the
manufacturability rule report, all under ``build/views``. No typical-corner
Liberty view is written yet.
