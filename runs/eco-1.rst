eco-1: version 1.2 on the spare cells
=====================================

Version 1.2 adds ERROR[3] HELD and the version in ID. It is made on the
routed layout of version 1.1 (run route-5, rebuilt unchanged from rtl/ with
``eco/rtl-1.2.patch`` taken back) by connecting spare cells, with the table
``eco/held_flag.txt`` and the scripts of commit 2fe6ea1. The patch was
judged on the placed layout first, where equivalence with the 1.2 RTL takes
seconds, and then routed. Each routed try took about 30 s from the routed
database of version 1.1 to the timing of every mode at both corners.

The first table used nine spares in six groups: one gate at the ingest for
the held beat, one buffer halfway, the flag's logic and flop beside the error
flags, a nand2 and an a21o for the read of bit 3 and an a21o for bit 1. Equivalence passed at once, and so did
timing, but the routed timing listed 21 slew misses against the limit of
0.5 ns. The spare flop (sdfrtp_1) drove its three loads over 400 um at
1.16 ns, the mux2 at the ingest drove 650 um to the buffer at 1.06 ns, the
ID read decode (a nor2_4) reached 0.97 ns with a 280 um branch to a group
chosen by the read register instead of the decode, and CTRL.ENABLE's own
register (an sdfrtp_1) reached 0.72 ns with a 100 um branch.

The spare cells are all of strength 2, and at the slow corner each reaches
0.5 ns at about 63 fF, so no stage may be longer than about 280 um. The
second table took CTRL.ENABLE at the ingest from the ready's gate, which
receives a buffered copy, so the long wire carries the whole event and the
flag needs one a21o. It gave the flag a buffer of its own for the far load
and moved the ID bit's gate beside the decode. That left 8 misses, the worst
0.72 ns where the read value of bit 1 left an a22o_1 for the new gate 250 um
away. The third took that value from the or4_4 before the a22o and put the
event's buffers at 180 to 280 um, which left 2 misses of 0.52 ns on the one
stage of 279 um. The fourth went round by the groups g33 and g11 instead.

.. list-table::
   :header-rows: 1

   * - table
     - spare cells, groups
     - slew misses (worst)
     - setup WNS, ss, func
     - hold WNS, ss and ff
   * - 1
     - 9, 6
     - 21 (1.16 ns)
     - +1.007 ns
     - +0.571, +0.128 ns
   * - 2
     - 12, 8
     - 8 (0.72 ns)
     - +1.004 ns
     - +0.571, +0.128 ns
   * - 3
     - 15, 10
     - 2 (0.52 ns)
     - +0.746 ns
     - +0.571, +0.128 ns
   * - 4
     - 15, 11
     - 0
     - +0.901 ns
     - +0.571, +0.129 ns

The worst setup path of the last three tables is the new one from
``s_axis_tvalid``, with its input delay of 5.0 ns, through the two mux2
gates and six buffers to the flag. In version 1.1 the worst was +1.008 ns on
the reset tree. The route of the last table::

    Patch: 37 pins of 9 spare cells, 28 nets changed            (table 1)
    Patch: nets_patched 39 nets_moved 6 signal_wire_before_um 2190720.9 signal_wire_after_um 2193808.8
    [INFO ANT-0002] Found 0 net violations.
    Routed mode func corner slow setup_wns_ns 0.901 setup_tns_ns 0.000 hold_wns_ns 0.571 hold_tns_ns 0.000 limit_violations 0
    Routed mode func corner fast setup_wns_ns 4.092 setup_tns_ns 0.000 hold_wns_ns 0.129 hold_tns_ns 0.000 limit_violations 0

Global routing found two antenna violations on the new nets, and the
detailed router mended both with metal alone. It changed the wire of 6 nets
that the patch did not touch, each by at most 1.4 um. Sign-off's frozen check
on this layout gave 0 cells added, removed, moved and resized and 45 nets
rerouted, the 39 of the patch and those 6, and the rule report 0 breaches of
each rule.

Equivalence of the patched placed netlist with the 1.2 RTL passed in 12 s.
The unpatched 1.1 placed netlist against the same RTL failed, at
``s_axil_rdata[1]``, so the proof sees the change. The patch script refused
two bad copies of the table, one that named the ingest's mux2 as a nand2
(FLW-0963) and one that took a net from a spare output that had none yet
(FLW-0966). The patched-path report failed while it asked for reset slack
in shift, where the reset is not timed.

Not checked here: the clock leaf's 12 um and the 42 leaf nets of ``clk``
that also drive clock gates come from a one-off query of the route-5 layout,
which is not kept as a check. The sign-off runs on this layout are recorded
in :doc:`signoff-4`.
