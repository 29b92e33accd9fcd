eco-2: version 1.5 on the spare cells of version 1.4
=====================================================

Version 1.5 clears ``s_axil_bvalid`` and ``s_axil_rvalid`` as ``axil_rst_n``
falls, ends RESPOND when neither valid is high, sets HELD only from the
enable of two edges and reads ID as 0x5AF70103. It is made on the routed
layout of version 1.4, rebuilt from ``rtl/`` and the flow scripts of commit
35cb850, by connecting spare cells with the table ``eco/spares-1.5.txt``
(commit e95a789). The rebuilt placed and routed DEF have the sums of run
release-1.4 (routed ``e05f39f83e9c018b...``), which the patch stages check
before they start.

The groups were chosen on the 1.4 placement as the nearest ones with free
cells of the kind to the logic that each change joins. Every stage is short
enough for a spare of strength 2, so the table takes no spare buffer.

.. list-table::
   :header-rows: 1

   * - group
     - spares used
     - distance to the logic it joins
     - change
   * - g14
     - a21o, nor2, mux2
     - 57 um from the slave's reset inverter
     - AND of the synchronized reset and the pin at the two clear pins, and the RESPOND exit with neither valid high
   * - g35
     - sdfrtp_1, a21o
     - 120 um from the HELD term's nand2
     - CTRL.ENABLE of the previous edge on ``clknet_leaf_92_clk_root``, joined to scan chain 1, and its AND with CTRL.ENABLE into the HELD term
   * - g09
     - a21o
     - 64 um from the read data's logic, 96 um from its register
     - OR of the ID read decode into read data bit 0

The patch on the placed layout took 9 s, and the patched placed netlist is
equivalent to the 1.5 RTL (26 s). The routed patch took 45 s with the
timing of every mode at both grades::

    Patch: 31 pins of 6 spare cells, 21 nets changed
    Patch: wire taken off 15 of 21 changed nets
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Patch: nets_patched 21 nets_moved 0 signal_wire_before_um 2319853.9 signal_wire_after_um 2320792.6
    Scan chain 1 clock clk length 977 wire_um 16753 first u_engine.gen_bank\[0\].u_port1.face\[29\]$_DFF_P_ ...

The router cured the one antenna on a new net with metal alone and moved no
net that the patch did not touch. The 21 nets are the 6 new ``eco_*`` nets,
the 12 nets that gained or lost a pin (among them the leaf net, whose wire
grew from 132 to 150 um) and the three groups' tie nets, whose wire the patch
takes up when it moves a pin off them. 939 um of signal wire were added.

Sign-off's frozen check on this layout gives 0 cells added, removed, moved
and resized and 21 nets rerouted, with the spare flop as the clock tree's
one new sink. The flow's own routed timing is that of 1.4 in every mode at
both grades (setup +0.066 ns at ss at 100 MHz, +1.481 ns at 80 MHz, +0.898
ns in shift, hold +0.571 ns at ss and +0.137 ns at ff, no slew, load or
fanout miss). A partial sign-off of the first patched layout (run try2 of
this record, all checks but the bench's, DRC and LVS) passed 23 checks and
gave the figures of 1.4: setup +0.257 ns and hold +0.127 ns, clock slew
118.36 ps, skew 0.353 ns, power 188.84 mW and drop 1.281%.

The patched paths, from ``scripts/eco_paths.py`` on that sign-off timing at
100 MHz, each the worst over ``func``, ``bist`` and ``shift`` (recovery and
removal at the clear pins, and no removal in shift, where the constraints
drop the hold check of both reset pins):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at ss (ns)
     - hold at ss / tt / ff (ns)
   * - ``spare_g35_flop/D`` (CTRL.ENABLE)
     - +7.065
     - +1.618 / +0.806 / +0.467
   * - ``spare_g35_flop/SCD`` (from chain 1)
     - +7.984
     - +1.026 / +0.434 / +0.219
   * - ``u_tracker.previous[12]/SCD`` (chain 1 after the flop)
     - +8.180
     - +0.884 / +0.398 / +0.221
   * - ``spare_g35_flop/RESET_B`` (core reset)
     - +1.457 (recovery)
     - +3.508 / +1.905 / +1.226 (removal)
   * - ``u_csr.error_q[3]/D`` (HELD)
     - +1.146
     - +1.413 / +0.678 / +0.396
   * - ``u_csr.rdata_q[0]/D`` (ID bit 0)
     - +1.131
     - +1.915 / +0.932 / +0.554
   * - ``u_axil.state_q[0]/D``, ``state_q[1]/D`` (RESPOND exit)
     - +3.937, +3.950
     - +1.307 / +0.658 / +0.352 at the worse
   * - ``u_axil.bvalid_q/RESET_B``, ``rvalid_q/RESET_B``
     - +6.421 (recovery from the pin, under the 10 ns reset bound)
     - +1.136 / +0.544 / +0.326 (removal, from the synchronizer)

The new flop's clock pin is reached at 3.041 ns at ss against a clk range of
2.800 to 3.153 ns, with 93 ps of slew at ss and 60 ps at tt, so the worst
clock-pin slew of the block stays 118.4 ps. The clock report gives insertion
delay 2.769 to 3.182 ns (mean 2.983) over 6,853 sinks, against 2.768 to
3.182 ns over 6,852 in 1.4.

Checks of the patch seen to fail on bad input:

- a copy of the table that names ``spare_g14_nand2`` as a nor2 stops the
  patch with FLW-0963, and one whose a21o input comes from a spare output
  that has no net yet with FLW-0966,
- a copy that gives ``spare_g14_a21o/A1`` a second row was applied without
  error, because the later row replaced the first. The patch script now
  refuses a pin named twice (FLW-0960), and the copy fails,
- the patch stages refuse a base DEF whose sum differs from release-1.4's,
- the unpatched placed netlist of 1.4 is not equivalent to the 1.5 RTL
  (NOT-EQUIVALENT, exit 1),
- without the new crossing entry, sign-off's crossing check fails in
  ``func`` and ``bist`` with two unlisted crossings from ``axil_rst_n`` to
  ``u_axil.rvalid_q`` (review M3),
- ``scripts/eco_paths.py`` on the sign-off timing of 1.4, which has no new
  flop, fails for every missing slack and clock figure.

Once the bench of version 1.5 was merged, sign-off's bench and gate-level
checks on this layout passed (``PASS  bench 16 of 16``, ``PASS  gatesim 24 of
24`` on the synthesized 1.5 netlist and the patched routed netlist), and so
did the project's scan shift, four-state, select and gate checks on the
patched routed netlist. That run decided that the release could start.

DRC and LVS of the patched GDS passed in a sign-off run of their own on the
same layout (``PASS  drc 3 of 3 items passed, 1416 s``, ``PASS  lvs 10 of 10
items passed, 718 s``). Not checked here: the slack of the patched paths at
80 MHz and the bench of version 1.5, which the release run judges
(:doc:`release-1.5`). The clock arrival and slew of the new flop come from
sign-off's timing at the three corners. No new net lies above the final
buffer level of a clock tree, and the rule report of the patched layout gives
0 breaches of each rule (``make views``).
