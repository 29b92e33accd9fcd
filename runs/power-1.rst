power-1: where the workload power of version 1.3.1 goes
=======================================================

Version 1.3.1 draws 223.6 mW on the workload at 100 MHz (run signoff-7), and
version 1.4 must bring that to 200 mW or less. This run sums the sign-off's
instance power of the 1.3.1 layout by unit and by class, finds the registers
that are clocked in every cycle but hold their value, and measures how often
the inputs of the multipliers and adders change without a pixel or depth
point behind them. It ranks the fixes of version 1.4 by what each can save.

The layout is that of signoff-7, rebuilt from commit 2d2330f of version 1.3.1
(the routed DEF is byte for byte that of signoff-7, sha256
e4cbfc7736e32396...). Only the sign-off's power and drop checks ran on it, and
they gave the figures of signoff-7:

.. code-block:: text

   PASS  power        4 of 4 items passed, 154 s
   PASS  ir           2 of 2 items passed, 432 s
   total: 223.6 mW on the run test=workload, mode func, corner tt_025C_1v80
   drop/vccd1: 1.446 % (at most 2), 26 mV at u_window.u_bank5.u_macro
   drop/vssd1: 1.4581 % (at most 2), 26.2 mV at u_window.u_bank5.u_macro

Every macro figure rests on the typical Liberty view of the SRAM and on the
10 mW a macro that the locked limits add, so the macro rows and the savings of
the macro clock gates are estimates.

How the power is summed
-----------------------

``scripts/power_breakdown.py`` reads the run's ``report.json``, its
instance table and its activity, and the routed netlist for connectivity.
Each cell whose name carries the RTL hierarchy belongs to the top-level
instance in its name. Synthesis leaves its combinational cells without a
hierarchical name, and the flow adds tree, repair, hold, port and spare cells.
Each such cell takes the unit that holds more than half of the load pins it
drives, resolved from the far end of a buffer chain back to its start. A
synthesized cell whose loads are split takes the unit with the most load
pins, and a cell that the flow added goes to ``flow``. A cell that drives
only ports takes the unit of its drivers. Of the 44,004 netlist cells, 7,867
were named by hierarchy, 32,498 by their loads and 289 by their drivers. The
3,350 cells in ``flow`` are the upper clock tree, split repair buffers, the
spare groups, tie cells and decap.

The classes follow the cell's Liberty view. The clock tree is every buffer or
inverter on a net reached from ``clk`` or ``axil_clk`` through buffers,
inverters and clock gates, which takes in the SRAM clock buffers and the
``axil_clk`` delay cells. A register is ungated when its clock pin is reached
through buffers and inverters alone. The script fails unless the instance
power and the limits' 10 mW for each macro add up to the run's ``power_mw``
within 0.5%. Here they agree exactly (123.58 mW of instances and 100.00 mW of
limits), and the class totals equal the sign-off's own groups: clock tree and
gates 25.46 mW, registers 24.61 mW, logic 17.66 mW and macros 155.86 mW. A
copy of the instance table cut off within a line fails:

.. code-block:: text

   power_breakdown: .../power/instances.tsv: line 357988 is cut or malformed: FILLER_684_6081
   power_breakdown: FAIL

The breakdown (mW)
------------------

=============  ============  =============  ==========  ===========  =========  =====  ======  ======
unit           macro limits  macro Liberty  clock tree  clock gates  registers  logic   total   share
=============  ============  =============  ==========  ===========  =========  =====  ======  ======
u_window              80.00          44.71        1.72         0.36       1.12   3.51  131.42   58.8%
u_capture             20.00          11.15        0.70         0.06       0.93   1.46   34.30   15.3%
u_engine               0.00           0.00        3.88         2.94       7.29   6.25   20.36    9.1%
u_tracker              0.00           0.00        3.37         1.13       5.49   3.95   13.93    6.2%
u_linearizer           0.00           0.00        1.97         1.41       5.21   1.27    9.86    4.4%
u_output               0.00           0.00        2.05         0.00       3.01   0.76    5.81    2.6%
u_ingest               0.00           0.00        0.29         0.00       0.70   0.25    1.24    0.6%
u_csr                  0.00           0.00        0.42         0.29       0.41   0.00    1.12    0.5%
u_axil                 0.00           0.00        0.28         0.00       0.25   0.00    0.52    0.2%
u_mbist                0.00           0.00        0.04         0.00       0.18   0.00    0.22    0.1%
u_rst_core             0.00           0.00        0.01         0.00       0.01   0.00    0.02    0.0%
flow                   0.00           0.00        4.55         0.00       0.00   0.22    4.77    2.1%
total                100.00          55.86       19.28         6.18      24.61  17.66  223.58  100.0%
=============  ============  =============  ==========  ===========  =========  =====  ======  ======

The banks and the capture macros sit in ``u_window`` and ``u_capture``, so
those units carry the macros. Taps, fill, decap, antenna diodes and ties draw
less than 0.01 mW together and are left out of the table. Of the macros' own
55.86 mW, 55.23 mW is the 13.8 pJ that the view charges on each edge of each
port clock, whether the port is selected or not (2.76 mW a port).

The repair buffers of the flow draw 10.17 mW of the 17.66 mW of logic (7.41 mW
of it switching their nets), and the synthesized logic 6.54 mW. The registers
split as follows:

.. list-table::
   :header-rows: 1

   * - registers
     - cells
     - mW
   * - on an ungated clock
     - 2,916
     - 15.16
   * - behind a clock gate
     - 4,002
     - 9.45
   * - spare flops, clock pin tied
     - 48
     - 0.00

Register gating candidates
--------------------------

The activity file gives each register's output transitions and, for the
enable flops, the share of time that the enable is high. The list below takes
the ungated registers, merged over bits and generate copies, in order of
power. The toggle rate is the mean of the bits, in transitions per clock
cycle.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - mW
     - toggles per cycle
     - enable high
   * - ``u_output.fifo_data``
     - 384
     - 2.009
     - 0.000
     - 0.000
   * - ``u_tracker.product``
     - 320
     - 1.701
     - 0.260
     - no enable
   * - ``u_linearizer.storage``
     - 128
     - 0.700
     - 0.042
     - 0.084
   * - ``u_engine.gen_bank[*].u_port0.mem_addr``
     - 72
     - 0.318
     - 0.092
     - no enable
   * - ``u_ingest.skid_tail``, ``skid_head``
     - 82
     - 0.421
     - 0.001
     - 0.002, 0.006
   * - engine weight pipeline (``weight_pins``, ``weight_read``, ``weight_face``, both ports)
     - 192
     - 0.976
     - 0.20 to 0.23
     - no enable
   * - ``u_output.tag_tuser``, ``skid_data``, ``skid_tuser``, ``fifo_last``, ``fifo_tag``
     - 104
     - 0.526
     - 0.000
     - 0.001 or less
   * - tracker peak and divider registers (``left``, ``best``, ``right``, ``margin_*``, ``divisor_sum``, ``offset_difference``, ``u_divider.*``, ``peak_*``)
     - 249
     - 1.266
     - 0.009 or less
     - 0.018 or less
   * - checker flags (``u_checker.byte_mismatch*_q``, ``fail*_q``, ten macros)
     - 100
     - 0.436
     - 0.07 or less
     - no enable
   * - ``u_axil`` holding registers (``wdata_q``, ``rdata_q``, ``awaddr_q``, ``araddr_q``, ``wstrb_q``, ``write_q``)
     - 89
     - 0.221
     - 0.001 or less
     - 0.002 or less

The enable flops whose enable is high in fewer than 10% of cycles hold 1,057
bits and draw 5.25 mW. The output FIFO alone is never written in the
workload, because the image sink is always ready, and its 2.5 mW is clock
power only. The checker flags sample the macro outputs in every cycle,
although the check runs only in a self-test. The ungated registers without
an enable that toggle in fewer than 2% of cycles are counters, state and
status registers spread over every unit, the largest in ``u_csr``,
``u_window`` and ``u_output``. They hold 363 bits and draw 1.67 mW.

Data held still
---------------

A four-state simulation of the workload on the 1.3.1 RTL (``+test=workload
+period_ns=10``, 27,586 cycles, ``BENCH PASS`` with ``FIGURE column_cycles
384``) counted, at the inputs of each multiplier and adder stage, the cycles
and bits that change with and without a data item in that stage. The probes
were bound into the RTL for this run only and are not kept. The netlist gives
the logic between those inputs and the next registers
(``power_breakdown.py --cone``), with its power from the sign-off run.

.. list-table::
   :header-rows: 1

   * - inputs
     - logic behind them
     - changes without a data item
     - expected saving
   * - engine multipliers, 16 read units (``face``, ``weight_face``, ``half_face``)
     - 4,532 cells, 3.91 mW
     - 32% of change cycles, 12% of bit toggles
     - 0.5 to 1.3 mW
   * - engine macro addresses (``mem_addr``, to the bank pins)
     - 620 cells, 0.29 mW
     - 39% of change cycles, 35% of bit toggles
     - 0.1 mW
   * - engine adder tree, four stages
     - 1,312 cells, 0.96 mW
     - none
     - none
   * - linearizer root, blend, multiplier and value adder
     - 1,473 cells, 0.68 mW
     - 0% to 2.5% of bit toggles
     - under 0.02 mW
   * - tracker multipliers, chain adders and peak compare
     - 7,165 cells, 3.73 mW
     - none
     - none
   * - self-test checker compare (macro outputs to the flags)
     - 1,606 cells, 2.76 mW
     - every change, since no self-test runs
     - see below

In the read units, ``weight_pins`` and ``half_pins`` load in every cycle, and
the weight falls to zero in each cycle without a read. In the 128 write-stall
cycles of each column the weight therefore drops to zero and comes back, and
the multiplier computes twice for nothing. Loading the weight and half-word
only with a pixel (a muted lane still loads a zero) keeps the inputs still.
The saving lies between the share of bit toggles and the share of change
cycles, because a weight that falls to zero clears every product bit. The
linearizer and the tracker already hold their inputs, and the adder tree's
stages are gated.

The checker compare is driven straight from the macro outputs, so only the
macros can hold it. The macro model drives unknown data after every rising
edge of a port clock, which the activity run turns into values. A gated port
clock leaves the outputs still in the cycles without an access, so the
macro gates below take part of these 2.76 mW and no fix of its own is
counted for it.

Fixes in order
--------------

.. list-table::
   :header-rows: 1

   * - fix
     - basis
     - expected saving
   * - 1. macro port clock gates, 16 bank ports
     - ``csb`` high (no access) 43.1% of the workload on port 0 and 47.2% on port 1, at 2.76 mW a port
     - 20.0 mW (14 mW for the 4,224 of 6,144 bank port cycles of a column)
   * - 1. macro port clock gates, 4 capture ports
     - ``csb`` high 45.7% on port 0 and 66.6% on port 1
     - 6.2 mW (5 mW for half of the capture port cycles)
   * - 1. access counts of the workload, from the gate check
     - of 27,586 cycles, accesses on 56.9% (bank port 0), 52.8% (bank port 1), 54.3% (capture port 0) and 33.4% (capture port 1)
     - 19.9 mW on the banks and 6.2 mW on the capture macros, 26.1 mW
   * - 2. register gating, enable flops with the enable high in under 10% of cycles
     - 1,057 bits, 5.25 mW, less about 0.4 mW for some 130 gate copies
     - 4.8 mW
   * - 2. register gating, checker flags opened by the self-test select
     - 100 flags, 0.44 mW
     - 0.4 mW
   * - 2. register gating, slow counters and status without an enable
     - 363 bits under 2% toggles, 1.67 mW
     - up to 1.5 mW
   * - 3. data held still, engine weight and half-word
     - 3.91 mW behind the engine multipliers
     - 0.5 to 1.3 mW
   * - 3. data held still, engine macro addresses
     - 0.29 mW behind ``mem_addr``
     - 0.1 mW
   * - 4. downsizing after repair
     - repair buffers draw 10.17 mW, 2.76 mW of it internal and leakage
     - 1 to 2 mW, not measured

The macro gates alone take the workload to about 197 mW. The saving of the
macro gates rests on the ``csb`` duty over the whole workload, which includes
the cycles before the first column and after the last. In a line of
continuous columns the share of accesses is higher and the saving is nearer
the architecture's 19 mW. Each gate stands in place of an SRAM clock buffer
(20 of them draw 0.26 mW), so its own power is not subtracted. All fixes
together come to about 35 mW, or about 188 mW on the workload.

Gating moves more registers off the ungated leaves, and every gate copy takes
the place of several clock pins on the leaf nets, which should also take some
of the 19.28 mW of the clock tree. The checker flags are half-cycle endpoints
of the macro read data, so their timing must be checked again once a gate
stands in front of them.

Commands
--------

The breakdown, with the ``--cone`` options of the table above, ran in 6 s on
the rebuilt layout's sign-off output. You run it on the last whole sign-off
with ``make power-breakdown``. Here it was:

.. code-block:: text

   python3 scripts/power_breakdown.py BASE/build/signoff/power131 BASE/build/flow/final/saft.v \
       --config BASE/signoff/saft.limits.toml --config BASE/signoff/saft.toml --candidates 40 \
       --out BUILD/power-1 \
       --cone engine_multipliers 'u_port[01]\.(face|weight_face|half_face)\[?' 'u_port[01]\.product\[' \
       --cone engine_tree 'u_port[01]\.product\[|u_tree\.' 'u_tree\.' \
       --cone engine_address 'u_port[01]\.mem_addr\[' 'u_bank\d\.u_macro$' \
       --cone linearizer_root 'u_linearizer\.(square_sum|u_sqrt\.)' 'u_linearizer\.(u_sqrt\.|arrival\[)' \
       --cone linearizer_blend 'u_capture\.read_data[01]\[' 'u_linearizer\.blend_(delta|base)\[' \
       --cone linearizer_multiplier 'u_linearizer\.blend_(fraction|delta)\[' 'u_linearizer\.scaled_product\[' \
       --cone linearizer_value 'u_linearizer\.scaled_(base|product|zero)\b' 'u_linearizer\.depth_value\[' \
       --cone tracker_multipliers 'u_tracker\.(sample|taps)\[' 'u_tracker\.product\[' \
       --cone tracker_chain 'u_tracker\.(product|chain)\[' 'u_tracker\.chain\[' \
       --cone checker_compare 'u_macro$' 'u_checker\.byte_mismatch'

   power_breakdown: unit by majority of load pins: 32498 cells
   power_breakdown: unit by hierarchical name: 7867 cells
   power_breakdown: unit by no loads or drivers with a unit, flow: 3036 cells
   power_breakdown: unit by split loads, flow: 314 cells
   power_breakdown: unit by majority of drivers: 289 cells
   power_breakdown: instances 123.58 mW and macro limits 100.00 mW sum to 223.58 mW against power_mw 223.58 mW (-0.000%)
   power_breakdown: PASS

``BASE`` is the checkout of version 1.3.1. The probe simulation ran through
the simulator wrapper of ``scripts/simulator.py`` with the 1.3.1 RTL, the
locked bench and its SRAM model.

What was not checked
--------------------

No fix was built, so every saving above is an estimate from the 1.3.1 figures.
The unit of a cell without a hierarchical name is a rule of thumb and is not
checked against the RTL. The sum check covers the instances but not their
units or classes. The probes ran in four states and skip the unknown values
of the macro model, where the sign-off's activity run gives them values, so
the shares of idle changes at the checker and the linearizer inputs are not
those of the sign-off figure. Glitch power is left out by the sign-off. The
access counts of the macro ports come from ``scripts/gate_check.py`` on the
1.3.1 RTL and routed netlist, which agree port by port. The
script was also run on a sign-off output whose routed netlist had been
rebuilt since, and failed as it must (8,255 netlist instances without power).
