release-1.6: the clean-checkout run of version 1.6
==================================================

A clean clone of commit af8f5e3 with an empty ``build`` ran the three release
steps one after another. ``make signoff`` ran with ``SIGNOFF_FLAGS=--record``
and rewrote ``runs/signoff.csv``, which the next commit holds. It built every
stage from ``rtl/``, with no stage of version 1.5 in the build.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - last lines
   * - ``make signoff``
     - 37 min 16 s
     - ``SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, record``, then the 80 MHz run ``SIGNOFF PARTIAL saft (not signed off): 13 passed; ...``, ``reset_paths: PASS 4 of 4 sessions`` at both grades and ``signoff: every check passed``
   * - ``signoff run signoff/saft.toml --release``
     - 21 min 4 s
     - ``PASS  record       17 of 17 items passed`` and ``SIGNOFF PASS saft: 31 passed; not applicable: frozen, rebuilt, levels``
   * - ``make views``
     - 57 s
     - ``views: PASS pin order, outline and every pin shape of the abstract equal tests/cases/boundary_1.2.txt``, the three rule lines and the three abstract lines at 0 breaches, the view check at both grades (180 arcs each) and the 17 views

The record check is not applicable in a run that writes the record, and the
release bars then compared the figures with it. The frozen check is not
applicable, since the configuration has no ``[frozen]`` table and no goal on
cells added, removed, moved or resized (review N4). Nothing stands in
``signoff/pending`` or ``tb/pending``, and the 80 MHz run leaves out only the
checks that do not depend on the period.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   bench_max_column_cycles: 384 (at most 400)
   bench_max_mbist_cycles: 5129 (at most 5500)
   die_area_um2: 7.2214e+06 (at most 7.222e+06)
   ir_drop_pct: 1.2826 (at most 1.4)
   power_mw: 190.25 (at most 200)
   cell_area_um2: 4.5689e+05 (at most 4.8297e+05)
   period_ns: 10 (at most 10)
   clock_slew_ps: 111.81 (at most 120)
   PASS  faults       14 of 14 items passed, 83 s
   wait_ack_leaves_in_hold caught by bench:run/test=resets: BENCH FAIL: short pulse before the handshakes of a write, rising 0.75 axil_clk periods before an edge: no response offered by the sixth edge after the rise
   mutants all: 90 % (at least 85), 27 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
   drop/vccd1: 1.2826 % (at most 2), 23.1 mV at u_window.u_bank5.u_macro
   drop/vssd1: 1.2486 % (at most 2), 22.5 mV at u_window.u_bank5.u_macro
   80 MHz drop/vccd1: 1.2061 %, 21.7 mV; drop/vssd1: 1.1512 %, 20.7 mV

Crossings
---------

The crossing check takes the pin's path into the response hold by the new
entry of scheme reset, whose target is ``u_rst_axil_resp.stage_q*``, and the
path into the slave's synchronizer by the entry of scheme synchroniser, in
``func`` and ``bist``. Only the shift entry is taken on its reason:

.. code-block:: text

   func  axil_rst_n  asynchronous  u_rst_axil.stage_q[0]       clk  synchroniser/axil_rst_n
   func  axil_rst_n  asynchronous  u_rst_axil_resp.stage_q[0]  clk  reset/axil_rst_n
   func  axil_rst_n  asynchronous  u_rst_axil_resp.stage_q[1]  clk  reset/axil_rst_n
   func  rst_n       asynchronous  u_rst_core.stage_q[0]       clk  reset/rst_n
   func  rst_n       asynchronous  u_rst_core.stage_q[1]       clk  reset/rst_n
   note: listed with a reason, and not verified: other/rst_n

Without the entry's ``to``, the same netlist fails the check, which is the
case of review N3 (a copy of the configuration in ``build``, not committed,
run with ``--only crossings``)::

   fail synchroniser/axil_rst_n: axil_rst_n: matches no crossing that an earlier entry has not taken

The project's own checks
------------------------

.. code-block:: text

   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock_report: PASS clk insertion delay 2.603 to 3.035 ns (mean 2.914) over 6853 sinks, within 3.50 ns
   clock_report: PASS axil_clk insertion delay 2.413 to 2.426 ns (mean 2.420) over 104 sinks, within 3.50 ns
   clock_report: 49 spare groups, farthest 71.6 um from an ungated leaf net of clk, limit 100 um
   clock_report: 20 of 20 macro clock pins behind a gate of their own, at most 0.128 ns from the ungated mean of 2.908 ns over 1927 registers, limit 0.50 ns
   scan_shift: PASS trace, chain 6 on clk, 977 flops, 0 on the falling edge, not inverting
   scan_shift: PASS trace, chain 7 on axil_clk, 104 flops, 0 on the falling edge, not inverting
   select_paths: PASS slow setup worst slack 1.158 ns at u_window.u_bank2.u_macro/din0[28] over 530 endpoints
   reset_paths: PASS func slow recovery hold->valids slack 17.447 ns at u_axil.bvalid_q$_DFFE_PP0P_/RESET_B
   reset_paths: PASS func fast removal hold->valids slack 0.412 ns at u_axil.rvalid_q$_DFFE_PP0P_/RESET_B
   reset_paths: PASS func slow reset bound pin->hold slack 6.768 ns at u_rst_axil_resp.stage_q[1]$_DFF_PN0_/RESET_B
   reset_paths: PASS shift slow reset bound pin->valids slack 7.781 ns at u_axil.bvalid_q$_DFFE_PP0P_/RESET_B
   check: utilization 47.83% over the core less the keep-out (430382 um2 cells, 2845385 um2 macros, 6848488 um2)
   check: spares 490 in 49 groups with a tie cell each, 1.23% of 39692 functional cells, farthest register 143.1 um from a group (u_axil.wdata_q\[31\]$_DFFE_PP_)
   check: PASS

Chains 0 to 5 hold 976 flops each. The outline stage gives a starting
utilization of 46.00% over the core less the keep-out for the synthesized
netlist, and the floorplan check reads 47.83% on the placement of 1.6.

Worst path of each class
------------------------

Each line is the worst path of its class in the sign-off timing reports of
the mode and corner named, in ``func`` (``bist`` gives the same figures) and
in ``shift``. The 1.5 figures come from the layout of commit e94f11a rebuilt
in a clean clone, its ``make route`` and a sign-off run of the slack and
clock checks alone at each grade (not a release run).

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - class, mode, corner
     - 1.6, 10 ns
     - 1.5, 10 ns
     - 1.6, 12.5 ns
     - worst path of 1.6 at 10 ns
   * - setup, func, ss
     - +0.274
     - +0.257
     - +2.099
     - ``u_engine.gen_bank[5].u_port1.product[0]`` to ``u_engine.u_tree.channel_middle[20]`` (1.5: tracker correlator; 1.6 at 12.5 ns: bank 1 read to its checker flag)
   * - setup, shift, ss
     - +1.558
     - +0.941
     - +1.558
     - ``rst_n`` to ``u_ingest.sample_count[10]`` under the shift reset bound
   * - hold, ss
     - +0.534
     - +0.550
     - +0.534
     - ``u_tracker.product[13]`` to ``u_tracker.chain[13]``
   * - hold, tt
     - +0.246
     - +0.261
     - +0.246
     - ``u_tracker.product[15]`` to ``u_tracker.chain[15]``
   * - hold, ff
     - +0.126
     - +0.127
     - +0.126
     - ``u_csr`` configuration bit to ``u_tracker.taps[37]``
   * - recovery, func, ss
     - +4.878
     - +4.342
     - +7.378
     - ``u_rst_core.stage_q[1]`` to ``u_ingest.sample_count[10]``
   * - removal, func, ff
     - +0.203
     - +0.197
     - +0.203
     - ``u_rst_core.stage_q[1]`` to ``u_csr.rdata_q[19]`` (1.5: ``u_rst_axil`` to ``u_axil.awvalid_q``)
   * - reset bound (maximum delay), func, ss
     - +2.855
     - +2.753
     - +5.355
     - ``rst_n`` to the test-mode bypass of the core reset
   * - response hold to the valids, recovery, ss
     - +17.447
     - none
     - +22.447
     - ``u_rst_axil_resp.stage_q[1]`` to ``u_axil.bvalid_q/RESET_B``
   * - response hold to the valids, removal, ff
     - +0.412
     - none
     - +0.412
     - ``u_rst_axil_resp.stage_q[1]`` to ``u_axil.rvalid_q/RESET_B``
   * - reset bound to the hold, ss
     - +6.768
     - none
     - +9.268
     - ``axil_rst_n`` to ``u_rst_axil_resp.stage_q[1]/RESET_B``; in shift +7.781 ns to ``u_axil.bvalid_q/RESET_B`` through the bypass

Against version 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (release-1.5)
     - 1.6 at 100 MHz
     - 1.6 at 80 MHz
   * - setup at ss, func and bist / shift
     - +0.257 / +0.941 ns (80 MHz +1.493 / +0.941)
     - +0.274 / +1.558 ns
     - +2.099 / +1.558 ns
   * - hold at ss, tt, ff
     - +0.550, +0.261, +0.127 ns
     - +0.534, +0.246, +0.126 ns
     - the same
   * - clock insertion on ``clk`` at ss
     - 2.769 to 3.182 ns over 6,853 sinks
     - 2.603 to 3.035 ns over 6,853 sinks
     - the same tree
   * - skew, port skew, clock-pin slew
     - 0.353 ns, 0.16 ns, 118.36 ps
     - 0.214 ns, 0.097 ns, 111.81 ps
     - the same
   * - workload power
     - 188.84 mW (80 MHz 171.1 mW)
     - 190.25 mW
     - 172.23 mW
   * - drop, vccd1 / vssd1
     - 1.281% / 1.248% (80 MHz 1.205%)
     - 1.283% / 1.249%
     - 1.206% / 1.151%
   * - drop at the requirements' macro power
     - 1.01% / 0.81%
     - 1.01% (160.6 mW)
     - 0.81% (128.5 mW)
   * - cell area
     - 460,532 um2
     - 456,888 um2
     - the same layout
   * - synthesized cells, placed cells
     - 28,218; 41,672
     - 28,421; 41,656
     - the same
   * - spare cells
     - 490 placed in 49 groups, 6 used
     - 490 in 49 groups, all free, farthest 71.6 um from an ungated leaf
     - the same
   * - scan chains
     - 976 (0, 2 to 6), 977 (1), 102 (7)
     - 976 (0 to 5), 977 (6), 104 (7)
     - the same
   * - column cycles, self-test cycles
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
   * - rules 1, 2, 3; DRC, LVS, antennas
     - 0, 0, 0; clean
     - 0, 0, 0; clean
     - the same layout
   * - mutants, faults
     - 27 of 30 and 18 of 20; 13 of 13
     - 27 of 30 and 18 of 20; 14 of 14
     - (run at 100 MHz)

The path classes moved as a fresh layout moves them. Setup at ss gained
17 ps at 100 MHz, on an adder tree path where 1.5 had a tracker correlator
path, and 0.6 ns at 80 MHz. Hold lost 16 ps at ss and 1 ps at ff. The worst
recovery at ss stays on the core reset's path into the ingest's sample
counter, with 0.54 ns more, and the worst removal at ff moved from the
slave's synchronizer to the core reset's path into the register file's read
data, 6 ps better. The response hold adds its own recovery and removal paths
to the two valids, which are far from the worst of their classes. The tree is smaller in skew (0.21 against 0.35 ns) and slew
(111.8 against 118.4 ps), and power rose by 1.4 mW, 0.7%, with two more
flops in the slave and one in the ingest and another placement.

On the way
----------

The first placement of the 1.6 RTL, with the spare script of 1.4, gave 45
spare groups (450 cells), since the cover of every register within 140 um
needed only 45 sites on that placement. The pool is planned at 49 groups
for metal-only changes, so the script now takes a least number of sites and
adds sites by covering again at a radius one bin smaller, which added four
groups for the registers beyond 130 um (commit 3d407f9). Timing of that
first layout was met as well (+0.214 ns setup and +0.122 ns hold at 100 MHz
in a partial sign-off), and the layout of the release is that of the 49
groups.

What was not run
----------------

The metal density, the inside of the SRAM macros and glitch power are not
checked, as in every release. No simulation times a rise of ``axil_rst_n``
inside the recovery window of an edge (review N2). The mutant proofs and
the fold are separate runs (mutant-proof-3 and fold-1), outside
``make signoff``.
