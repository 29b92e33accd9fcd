release-1.7: the clean-checkout run of version 1.7
==================================================

Version 1.7 mends three faults of the 1.6 RTL. A write that the master
dropped in an AXI4-Lite reset was carried out, because the slave took its
one-cycle ready pulse as the transfer. A core reset near the edge at which a
response was due could mix the bits of RDATA or lose or double the response,
because the slave sampled the core reset's asynchronous clears. The tracker
took TEMPLATE and GATE when the first beat left the input stage, hundreds of
cycles after its handshake under back-pressure. The plan's section Version
1.7 gives the mends, and the design review gave two more faults of the first
mend (V1, V2).

A clean clone of commit 9337244 with an empty ``build`` ran the three release
steps one after another. ``make signoff`` ran with ``SIGNOFF_FLAGS=--record``
and rewrote ``runs/signoff.csv``, which the next commit holds. CI ran on
another clean clone of the same commit during the first eleven minutes of
``make signoff``, which took that much longer.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - last lines
   * - ``make signoff``
     - 48 min 30 s
     - ``SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, record``, then the 80 MHz run ``SIGNOFF PARTIAL saft (not signed off): 13 passed; ...``, ``reset_paths: PASS 4 of 4 sessions`` at both grades and ``signoff: every check passed``
   * - ``signoff run signoff/saft.toml --release``
     - 27 min 27 s
     - ``PASS  record       17 of 17 items passed`` and ``SIGNOFF PASS saft: 31 passed; not applicable: frozen, rebuilt, levels``
   * - ``make views``
     - 1 min 23 s
     - ``views: PASS pin order, outline and every pin shape of the abstract equal tests/cases/boundary_1.2.txt``, the three rule lines and the three abstract lines at 0 breaches, the view check at both grades (180 arcs each)
   * - CI (``.ci/run``, empty HOME)
     - 11 min 39 s
     - ``ci exit 0``, with ``crossing_check: PASS, 7176 trials at 2 periods in 7 s (RTL)``

Nothing stands in ``signoff/pending`` or ``tb/pending``.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   ir_drop_pct: 1.2773 (at most 1.4)
   power_mw: 190.93 (at most 200)
   cell_area_um2: 4.7341e+05 (at most 4.8297e+05)
   clock_slew_ps: 109.54 (at most 120)
   PASS  faults       17 of 17 items passed
   answer_live_acknowledge: the command exited with 2 and printed 'neither the word nor 0'
   answer_at_first_edge: the command exited with 2 and printed 'from the read before the access'
   readies_open_in_axil_reset: the command exited with 2 and printed 'ready high at an axil_clk edge with axil_rst_n low'
   handshake_without_valid caught by bench:run/test=resets: LANE12 after a write that no handshake accepted: read 0000084c from 0b0, expected 000003a4
   template_at_take caught by bench:run/test=limits: GATE written at N+9, TIME_ORIGIN: read 00001900 from 028, expected 00000280
   mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); control: 90 % (at least 70), 18 of 20 caught
   coverage lines: 100 %, 1007 of 1007; branches: 100 %, 449 of 449
   drop/vccd1: 1.2773 % (at most 2), 23 mV at u_window.u_bank5.u_macro
   drop/vssd1: 1.2351 % (at most 2), 22.2 mV at u_window.u_bank5.u_macro
   80 MHz drop/vccd1: 1.2019 %, 21.6 mV; drop/vssd1: 1.1404 %, 20.5 mV
   rtl: note: not a full proof: 220 of 22154 compare points rest on 20000 random cycles (u_linearizer.scaled_product[10] ...)

The crossing check takes the same entries as in 1.6: ``reset/axil_rst_n``
and ``reset/rst_n`` two crossings each, ``synchroniser/axil_rst_n`` one, and
the shift entry on its reason. It judges no reset-domain crossing inside a
clock group, so the core reset's clears that reach the slave are covered by
the project's crossing check (below), not by sign-off.

The project's own checks
------------------------

.. code-block:: text

   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock_report: PASS clk insertion delay 2.848 to 3.202 ns (mean 3.090) over 7065 sinks, within 3.50 ns
   clock_report: PASS axil_clk insertion delay 3.011 to 3.029 ns (mean 3.023) over 105 sinks, within 3.50 ns
   clock_report: 50 spare groups, farthest 80.2 um from an ungated leaf net of clk, limit 100 um
   clock_report: 20 of 20 macro clock pins behind a gate of their own, at most 0.099 ns from the ungated mean of 3.089 ns over 1929 registers, limit 0.50 ns
   scan_shift: PASS trace, chain 6 on clk, 1007 flops, 0 on the falling edge, not inverting
   scan_shift: PASS trace, chain 7 on axil_clk, 105 flops, 0 on the falling edge, not inverting
   select_paths: PASS slow setup worst slack 1.670 ns at u_window.u_bank2.u_macro/din0[12] over 530 endpoints
   reset_paths: PASS func slow recovery hold->valids slack 17.278 ns at u_axil.rvalid_q$_DFFE_PP0P_/RESET_B
   reset_paths: PASS func fast removal hold->valids slack 0.461 ns at u_axil.bvalid_q$_DFFE_PP0P_/RESET_B
   reset_paths: PASS func slow reset bound pin->hold slack 6.702 ns at u_rst_axil_resp.stage_q[1]$_DFF_PN0_/RESET_B
   reset_paths: PASS shift slow reset bound pin->valids slack 7.402 ns at u_axil.bvalid_q$_DFFE_PP0P_/RESET_B
   check: utilization 47.97% over the core less the keep-out (439742 um2 cells, 2845385 um2 macros, 6848488 um2)
   check: spares 500 in 50 groups with a tie cell each, 1.23% of 40604 functional cells, farthest register 146.0 um from a group (u_engine.gen_bank\[2\].u_port1.target\[6\]$_DFFE_PP_)

Chains 0, 1, 3 and 5 hold 1,006 flops, chains 2, 4 and 6 hold 1,007. The
spare script takes a least number of 49 groups, and the cover of this
placement needed 50. ``reset_paths`` still names the two valids as the hold's
ends; the three readies that the hold now also clears are timed as recovery
and removal by sign-off's slack check with every other path, and no report
of the project's own lists them apart.

The crossing check on the RTL, in CI and in the faults check (``make
crossing-check``, 7,176 trials at both periods): 0 failures on this RTL;
on commit 7150369, before the review's mends, 641 and 801 failures at 10 and
12.5 ns (the readies open in an AXI4-Lite reset, and one read answered with
the previous read's word); on version 1.6 (051e350), 642 and 802, among them
two reads answered with a mix of the word and 0.

Worst path of each class
------------------------

From the sign-off timing reports (func; bist equal).

- setup ss, 100 MHz: +0.281 ns, ``u_tracker.sample[11]`` to ``u_tracker.product[299]`` (the correlator; 1.6: +0.274 ns, an engine port product to the channel adder)
- setup ss, 80 MHz: +2.111 ns, ``u_window.u_bank4.u_macro`` to its checker flag ``byte_mismatch1_q[3]`` (1.6: +2.099 ns)
- setup shift ss: +3.425 ns, ``rst_n`` to a configuration flop of the register file through the bypass (1.6: +1.558 ns)
- hold: +0.502 ns at ss (removal, ``u_rst_axil.stage_q[1]`` to ``u_axil.state_q[0]``), +0.237 ns at tt, +0.131 ns at ff (``u_window.gen_tuser[14].entry[13]`` to ``gen_tuser[10].entry[10]``) (1.6: +0.534, +0.246, +0.126 ns)

Against version 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6 (release-1.6)
     - 1.7
   * - synthesized cells
     - 28,421
     - 28,776
   * - placed cells (sign-off)
     - 41,656
     - 43,178
   * - cell area
     - 456,888 um2
     - 473,410 um2
   * - utilization, placed, over the core less the keep-out
     - 47.83%
     - 47.97%
   * - power at 100 / 80 MHz
     - 190.25 / 172.23 mW
     - 190.93 / 172.78 mW
   * - drop vccd1 / vssd1 at 100 MHz
     - 1.283% / 1.249%
     - 1.277% / 1.235%
   * - clk insertion at ss
     - 2.603 to 3.035 ns over 6,853 sinks
     - 2.848 to 3.202 ns over 7,065 sinks
   * - skew / port skew / clock-pin slew
     - 0.214 / 0.097 ns / 111.81 ps
     - 0.266 / 0.130 ns / 109.54 ps
   * - chains
     - 976 x6, 977, 104
     - 1,006 x4, 1,007 x3, 105
   * - spare cells
     - 490 in 49 groups, all free
     - 500 in 50 groups, all free

The cell area grew by 16,522 um2 (3.6%): the 212 new flops with their
multiplexers and gates, and the repair to a 0.1 ns setup margin. It stays
under the goal of 482,970 um2.

On the way
----------

The first layout of the mended RTL (commit 255cff9, before the review's two
mends) was repaired with no setup margin, as in 1.6. The flow's route check
failed by 0.021 ns on three correlator paths of the tracker::

    Check setup: fail, 3 end(s) miss setup on extracted wires; the worst slack is -0.0215 ns
    u_tracker.product[198]$_DFF_P_/D   12.099   12.120   -0.021 (VIOLATED)

The same paths had +0.065 to +0.091 ns on the global routes. With
``SETUP_SLACK_MARGIN`` at 0.1 ns (commit 55f0060) the route check gave
+0.209 ns. A whole sign-off of that layout at 6 threads then passed every
check but two: the record, which compares with the figures of 1.6, and the
clock-slew goal, at 120.29 ps on the registers of one configuration byte
gate, whose clock input had 178 ps at the typical corner. The tree's sink
slew bound went from 0.2 to 0.18 ns (commit 3ca9787), which gave 109.54 ps,
took the insertion delay from 3.348 to 3.202 ns, and left the route check at
+0.133 ns. The release repeats that layout from the committed files.

What was not run
----------------

The metal density, the inside of the SRAM macros and glitch power are not
checked, as in 1.6. The crossing check moves the core reset's clears in
time, not the clock arrival at each flop, so a response term seen
differently by two flops of the slave is not simulated. The fold proves the
14 unchanged units equal to 1.6 (run fold-2), and the mutant proofs carry
over (run mutant-proof-4).
