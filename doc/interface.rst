Linville-SAFT interface
=======================

Linville-SAFT focuses the A-scans of one TOFD probe pair into image columns.
You feed it samples on an AXI4-Stream slave, configure it over AXI4-Lite, and
read 256-pixel image columns from an AXI4-Stream master. This document gives
everything that is visible at the ports and registers, in enough detail to
build a bit-exact model and a testbench from it.

All processing runs on the core clock ``clk``, at 100 MHz (10 ns) in the main
speed grade or 80 MHz (12.5 ns) in the other. The AXI4-Lite slave runs on
``axil_clk`` at half the core clock (50 or 40 MHz), which the chip divides
from ``clk``. Everything below is counted in cycles and holds at both grades. Every
rising edge of ``axil_clk`` coincides with a rising edge of ``clk``, within the
skew that :doc:`integration` allows between the two clock pins.

Ports
-----

Every output is driven from a register, except the constant response codes
and ``scan_out``, which is gated by ``test_mode``. Every data and valid input is
registered right behind its pin, and the three ready inputs (``m_axis_tready``,
``s_axil_bready``, ``s_axil_rready``) drive the load enables of output
buffers directly. ``s_axis_tvalid`` also feeds the register of the HELD flag
through logic, with no register between, and ``s_axil_awvalid``,
``s_axil_wvalid`` and ``s_axil_arvalid`` feed the slave's handshake decision
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 10 ns or 12.5 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``s_axis_tdata``
     - in
     - 16
     - sample in bits 11:0 (two's complement), bits 15:12 ignored
   * - ``s_axis_tuser``
     - in
     - 16
     - encoder position, read on the first beat of each A-scan
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of an A-scan
   * - ``s_axis_tvalid``
     - in
     - 1
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - sample accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - pixel, 24-bit signed, sign-extended to 32 bits
   * - ``m_axis_tuser``
     - out
     - 16
     - encoder position of the column's centre scan
   * - ``m_axis_tlast``
     - out
     - 1
     - last pixel of a column (depth 255)
   * - ``m_axis_tvalid``
     - out
     - 1
     - pixel valid
   * - ``m_axis_tready``
     - in
     - 1
     - sink ready
   * - ``axil_clk``
     - in
     - 1
     - AXI4-Lite clock, twice the core period, rising with every other rising edge of ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low
   * - ``s_axil_awaddr``
     - in
     - 12
     - write address (bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes, a byte with its strobe low is left unchanged
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - read address (bits 1:0 ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - read data handshake
   * - ``mbist_done``
     - out
     - 1
     - high once a self-test has completed, until the next start or core reset
   * - ``mbist_fail``
     - out
     - 1
     - high together with ``mbist_done`` when any macro failed
   * - ``test_mode``
     - in
     - 1
     - scan test mode, 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, held at 0 while ``test_mode`` is 0

The AXI4-Lite slave has no PROT inputs. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``axil_clk``. In the RTL the chains are empty, so ``scan_out``
equals ``scan_in`` while ``test_mode`` is 1. The chains are stitched during
layout.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample x
     - 12-bit two's complement
   * - template tap h
     - 8-bit two's complement
   * - correlation c
     - 24-bit two's complement, exact
   * - time origin t0, sample index n
     - unsigned fixed point, 6 fractional bits
   * - half probe separation S
     - unsigned, 16 bits, 6 fractional bits
   * - depth step
     - unsigned, 10 bits, 6 fractional bits
   * - linearized value y
     - 16-bit two's complement, the sample with 4 fractional bits
   * - lane offset a
     - unsigned integer, 8 bits, in depth steps
   * - lane weight w
     - unsigned integer, 4 bits
   * - pixel P
     - 24-bit two's complement, exact

Processing
----------

Each A-scan is a run of beats ending with a beat that has ``s_axis_tlast``
high. The first 1,024 beats of an A-scan are its samples, and the number of
samples is its length L. Beats past 1,024 are dropped until TLAST, and the
error flag OVERLONG is set. The TUSER of the first beat is the scan's encoder
position.

Time origin
~~~~~~~~~~~

The correlation at position n is

   c[n] = h[0] x[n] + h[1] x[n+1] + ... + h[15] x[n+15]

and is defined for 0 <= n <= L - 16, so that all 16 samples belong to the
current A-scan. The gate covers the positions GATE_START to
GATE_START + GATE_LENGTH - 1, and a GATE_LENGTH above 128 acts as 128. The searched
positions are those of the gate at which c[n] is defined.

The peak p is the searched position with the largest c[p]. Of equal values
the smallest position wins. The peak is interpolated when p - 1 and p + 1 are
both searched positions and D = c[p-1] - 2 c[p] + c[p+1] is negative. Then,
with E = c[p+1] - c[p-1],

   t0 = 64 p + sign(E) * floor(32 abs(E) / (-D))

which lies within half a sample of p. Otherwise t0 = 64 p and the flag PEAK is
set. When no position is searched, the A-scan keeps the t0 of the A-scan
before it, or 0 when it is the first A-scan after a core reset or a self-test,
and the flag GATE is set. When you copy
the template from samples q to q + 15 of a scan, the match at n = q is found
at position q, so the gate and t0 are counted from the template's first tap.

Depth linearization
~~~~~~~~~~~~~~~~~~~

Depth point k runs from 0 to 255. With the A-scan's t0, S = HALF_SEPARATION
and s = DEPTH_STEP, all in 1/64 of a sample,

   d = k s
   n = t0 + isqrt(S^2 + d^2) - S

where isqrt is the integer square root, rounded down. Let i = n >> 6 and
f = n & 63. When i + 1 >= L the value is 0. Otherwise

   y[k] = (64 x[i] + f (x[i+1] - x[i])) >> 2

with an arithmetic shift, so the result is rounded towards minus infinity.

Window and lines
~~~~~~~~~~~~~~~~

The linearized scans are numbered m = 0, 1, 2 and so on within a line. A line
ends after LINE_LENGTH A-scans, and the next A-scan is scan 0 of a new line.
LINE_LENGTH = 0 gives one line that never ends. LINE_LENGTH is read when the
first scan of a line is written into the window. A line of N scans gives
N - 15 columns, numbered c = 0 to N - 16, and none when N is below 16. The
columns of a line are complete before the first scan of the next line enters
the window.

Delay and sum
~~~~~~~~~~~~~

Column c uses the 16 scans s0 = c to c + 15. Lane j (0 to 15) is scan s0 + j,
with the offset a_j and weight w_j of register LANE_j. For depth k, the lane
reads depth

   q_j = round(sqrt(k^2 + a_j^2))

which is the integer q with q^2 - q < k^2 + a_j^2 <= q^2 + q (q = 0 when both
are 0). The pixel is

   P[k] = sum over j with q_j <= 255 of w_j y_{s0+j}[q_j]

The column leaves as 256 beats, k = 0 first, with TLAST on k = 255. Its TUSER
is the encoder position of scan s0 + 8.

Throughput
~~~~~~~~~~

A column needs 256 issue cycles. Each word of a new scan written into the
window takes one cycle in which no pixel issues. While a column issues, at
most 128 such writes are granted, so a column takes at most 384 cycles once
its scans are in the window and the image sink is ready. Input that the block
cannot take is held back by ``s_axis_tready``. A pixel is offered on
``m_axis`` 9 cycles after its reads are granted when the output is empty.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide. Bits not listed
read as 0 and ignore writes. Addresses not listed read as 0 and ignore
writes. Every access gets an OKAY response. All registers belong to the core
domain and take their reset values on a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5AF70104
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, accept samples
   * - 0x008
     - COMMAND
     - WO
     - 0
     - [0] MBIST_START, write 1 to start a self-test, reads as 0
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] MBIST_BUSY, [1] MBIST_DONE, [2] ACTIVE (a scan or column in progress, or a pixel not yet sent; scans that wait in the window for more of their line do not count)
   * - 0x010
     - ERROR
     - RW1C
     - 0
     - [0] OVERLONG, [1] PEAK, [2] GATE, [3] HELD, sticky, write 1 to clear
   * - 0x014
     - GATE
     - RW
     - 0
     - [9:0] GATE_START, [23:16] GATE_LENGTH
   * - 0x018
     - HALF_SEPARATION
     - RW
     - 0
     - [15:0] S
   * - 0x01C
     - DEPTH_STEP
     - RW
     - 0
     - [9:0] s
   * - 0x020
     - LINE_LENGTH
     - RW
     - 0
     - [15:0] scans per line, 0 for no end
   * - 0x024
     - MBIST_STATUS
     - RO
     - 0
     - [9:0] FAIL per macro, [16] DONE, [17] BUSY
   * - 0x028
     - TIME_ORIGIN
     - RO
     - 0
     - [15:0] t0 of the latest tracked A-scan, kept through a self-test
   * - 0x02C
     - SCAN_COUNT
     - RO
     - 0
     - [15:0] A-scans accepted (TLAST beats), wraps
   * - 0x030
     - COLUMN_COUNT
     - RO
     - 0
     - [15:0] columns sent (TLAST beats on the image stream), wraps
   * - 0x040 to 0x04C
     - TEMPLATE0 to TEMPLATE3
     - RW
     - 0
     - four taps each, tap 4r + b in bits [8b+7:8b] of TEMPLATEr
   * - 0x080 to 0x0BC
     - LANE0 to LANE15
     - RW
     - 0
     - [7:0] offset a_j, [11:8] weight w_j, LANEj at 0x080 + 4j

Every register reads back what was written to its fields, so GATE_LENGTH
reads back a value above 128 as written. An error event in the same cycle as a
write that clears its ERROR bit leaves the bit set. The FAIL bits of
MBIST_STATUS are ordered C0, C1, B0 to B7 from bit 0, and they update while a
self-test runs. The capture buffers are C0 and C1, and the window banks are
B0 to B7.

The status registers update at these edges:

- SCAN_COUNT counts a TLAST beat, and OVERLONG is set, at the second ``clk``
  edge after the handshake of that beat (beat 1,025 for OVERLONG).
- COLUMN_COUNT counts at the first ``clk`` edge after the image stream's TLAST
  handshake.
- PEAK, GATE and TIME_ORIGIN take an A-scan's result at the 16th ``clk`` edge
  after its TLAST handshake while the capture buffers have room, or 11 edges
  after they took the result of the A-scan before where that is later. When
  the buffers are full, this happens later, but before the first pixel of a
  column that uses the A-scan.
- MBIST_BUSY is 1 from the ``clk`` edge after the start takes effect until
  ``mbist_done`` rises, and MBIST_DONE equals ``mbist_done``.

ID holds 0x5AF7 in its upper half and the interface revision in its lower
half, 1 in bits 15:8 and the revision in bits 7:0. The revision changes only
with a version that software can tell from the one before. Versions 1.0 and
1.1 read 0x5AF70100, and versions 1.2 to 1.4 read 0x5AF70102 at both grades,
because 1.3, 1.3.1 and 1.4 keep the function and registers of 1.2. Version
1.4 gates the clocks of the SRAM ports and of registers that seldom load,
which changes no value, cycle or port behaviour described here. Version 1.5
reads 0x5AF70103 at both grades. It drives ``s_axil_bvalid`` and
``s_axil_rvalid`` low as soon as ``axil_rst_n`` falls, and HELD no longer
records the edge that enables the stream, as the sections below describe.
Version 1.6 keeps the revision and reads 0x5AF70103, because its register map
and every behaviour at the ports under the resets that :doc:`integration`
allows are those of 1.5. Version 1.7 reads 0x5AF70104. It takes an AXI4-Lite
transfer only at an edge where the valid and the ready are both high, gives
one response with the word or 0 for an access that a core reset meets at any
point of the cycle, and takes TEMPLATE and GATE as they stand after the edge
at which an A-scan's first beat is accepted.

HELD tells software that the block held the sample stream back while it was
enabled, so that the front end may have lost samples. It is set by every
rising ``clk`` edge at which CTRL.ENABLE is 1 and was already 1 at the edge
before, ``s_axis_tvalid`` is high and ``s_axis_tready`` is low, each taken as
it stands just before the edge. That includes the cycles of a self-test and
those in which the window quota or full capture buffers hold the input back.
It is not set while CTRL.ENABLE is 0, because the stream is then stopped on
purpose, nor by a beat that is taken. A read returns the registers as they
are just before the first ``clk`` edge after the ``axil_clk`` edge of its AR
handshake, so HELD reads 1 in every read whose AR handshake completes at the
edge of the event or later, until a write clears it. A write of 1 to bit 3 clears it at the first ``clk`` edge
after the ``axil_clk`` edge of the write's handshakes, unless that edge is
itself such an event, and a write of 0 to bit 3 leaves it as it is.

``s_axis_tready`` rises and falls one ``clk`` cycle after CTRL.ENABLE. The first edge
after a write that sets CTRL.ENABLE takes effect therefore never sets HELD,
although a beat waiting there still sees ``s_axis_tready`` low, and you can
enable the block with the front end already sending. From the edge after
that on, a beat held back sets HELD as usual, for example when the self-test,
the window quota or full capture buffers keep the input closed. A write that
clears CTRL.ENABLE takes effect at an edge that can still set HELD, since
CTRL.ENABLE is 1 just before it, and no later edge sets HELD until the block
is enabled again. A beat can still be taken at the edge after a clearing write
takes effect.

When configuration takes effect
-------------------------------

A register write takes effect at the first ``clk`` edge after the
``axil_clk`` edge at which its AW and W handshakes complete. The units read their
configuration at fixed points, so a write while data flows changes whole
scans or columns and never part of one.

.. list-table::
   :header-rows: 1

   * - register
     - read by the block
   * - TEMPLATE, GATE
     - as they stand after the ``clk`` edge at which the A-scan's first beat is accepted
   * - HALF_SEPARATION, DEPTH_STEP
     - when the linearization of an A-scan starts, which is after its TLAST handshake and before the first pixel of the first column that uses it
   * - LANE
     - when a column issues its first pixel
   * - LINE_LENGTH
     - when the first scan of a line enters the window
   * - CTRL.ENABLE
     - every cycle; clearing it stalls the input without ending the A-scan

Where requests meet
-------------------

Window write against the 16 reads
   A pending window write wins the bank ports. All 16 reads wait for that
   cycle, and the column resumes with the next pixel in the following cycle.
   The quota of a column counts from the cycle in which all its scans are in
   the window. After 128 writes in that time, further writes wait until the
   column has issued its last pixel. When no column is ready or issuing,
   writes are not limited.

Write and read on the AXI4-Lite slave
   The slave serves one transaction at a time. It chooses among the requests
   that it registered at the previous ``axil_clk`` edge. When a write (both
   AW and W registered) and a read are registered at the same edge, the write
   is served first. A read registered alone is served first, even if a write
   arrives one edge later. A read that is served after a write returns the
   written value.

Self-test start in mid-traffic
   The self-test starts at once. The capture buffers, the window and the
   pixels in the pipeline are discarded, and ``s_axis_tready`` stays low
   until the test ends. ``s_axis_tready`` falls at the second ``clk`` edge
   after the start takes effect, and beats taken until then are discarded
   with their A-scan. The beats taken after the edge at which the start takes
   effect set no flag, while one taken at that edge or before still sets
   OVERLONG. A beat already offered
   on ``m_axis`` stays valid, and the pixels already in the output FIFO are
   sent. A column that was cut is completed with pixels of value 0, so every
   column still ends with TLAST after 256 beats. After a start, at most the
   column at the port and the one after it leave. Each is correct up to the
   last pixel that had reached the output FIFO and 0 from there to TLAST, and
   neither consists of padding alone. After the test, the beats of a cut
   A-scan are discarded through its TLAST, and the next A-scan is scan 0 of a
   new line. Whether an A-scan that the self-test discards sets PEAK or GATE,
   or changes TIME_ORIGIN, is free. A start while a self-test runs is
   ignored. The self-test leaves the configuration
   registers and ERROR bits 2:0 as they were. HELD is set if CTRL.ENABLE is 1
   and a beat is offered while the test runs, because ``s_axis_tready`` stays
   low.

Core reset alone
   ``rst_n`` low returns every register, buffer and counter of the core to its
   reset state, configuration and the error flags included. ``s_axis_tready``, ``m_axis_tvalid``,
   ``mbist_done`` and ``mbist_fail`` go low at once, and the AXI4-Lite slave
   holds ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low
   until the core reset has ended. An AXI4-Lite transaction already accepted
   gets exactly one response, wherever in the cycle ``rst_n`` falls. Its write
   is lost in the reset, and a read gets the word or 0, which is 0 when the
   core had not yet returned the data. A read whose response is already
   offered keeps its data, because RDATA must stay stable while RVALID is
   high. The ready outputs fall as ``rst_n`` falls, so when it falls within
   the setup window of an ``axil_clk`` edge at which a handshake is offered,
   the master and the slave can disagree on that handshake. The master then
   either waits for a response that never comes, until ``axil_rst_n``
   resets the channel, or gets a response for a transfer that it still
   offers. :doc:`integration` therefore asks for ``rst_n`` alone to fall only
   while no handshake is offered.

AXI4-Lite reset alone
   ``axil_rst_n`` is synchronized to ``axil_clk``, and the slave is in reset
   from the second ``axil_clk`` edge after it falls until the second edge
   after it rises. In that time every ready and valid output of the slave is
   low. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
   ``s_axil_bvalid`` and ``s_axil_rvalid`` go low earlier, from the moment
   ``axil_rst_n`` falls, and are held low by a response hold, which ends at
   the second or third ``axil_clk`` edge after the pin
   rises, the third when the rise falls within the recovery time of the edge
   after it. None of them can therefore rise before the third
   edge after the rise, and all five are low in the first cycle after the slave
   leaves reset. Every other output and register of the slave keeps the reset
   timing above. The request that the slave passes to the core (its toggle,
   direction, address and data) is not cleared early, so no core register
   sees it change between ``clk`` edges. A transaction in flight is dropped
   without a response, and if its request had already reached the core, the
   register access is still carried out once and never repeated.
   Configuration, processing and the error flags go on untouched, and HELD
   goes on recording beats that are held back.

Low time of ``axil_rst_n``
   Hold ``axil_rst_n`` low for at least two ``axil_clk`` periods. A shorter
   pulse is not allowed, and this document gives it no outcome.

First cycle after a reset
   After ``rst_n`` rises, the core leaves reset on the second ``clk`` edge.
   An AXI4-Lite request presented at the first edge after either reset ends
   waits for the ready outputs, and is then carried out exactly once. A
   sample offered at the first edge after the core reset is held, because
   CTRL.ENABLE is 0, and is accepted once you set it. A sample held back
   during the core reset or at the first edge after it does not set HELD,
   because CTRL.ENABLE is 0 until software writes it.

Self-test
---------

The self-test runs March C- on all ten macros at once, both ports together:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), over 512
words with data backgrounds of all zeros and all ones. Each read is made on
both ports at the same address, and both words are compared with the expected
value. A macro's FAIL bit is set at its first mismatch. The test takes
5,120 ``clk`` cycles of March elements and a few more to start and stop, and
``mbist_done`` rises within 5,500 cycles of the write that starts it.
