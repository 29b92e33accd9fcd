release-1.5: the clean-checkout run of version 1.5
==================================================

A clean clone of commit e94f11a with an empty ``build`` ran the three release
steps one after another. ``make signoff`` ran with ``SIGNOFF_FLAGS=--record``
and rewrote ``runs/signoff.csv``, which the next commit holds. It rebuilt the
layout of version 1.4 from ``rtl/`` and the flow scripts, and the patch stages
found its placed and routed DEF equal to those of run release-1.4 (routed
sha256 e05f39f83e9c018b...) before they applied ``eco/spares-1.5.txt``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - last lines
   * - ``make signoff``
     - 38 min 33 s
     - ``SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, record``, then the 80 MHz run ``SIGNOFF PARTIAL saft (not signed off): 13 passed; ...``, ``eco_paths: PASS`` at both grades and ``signoff: every check passed``
   * - ``signoff run signoff/saft.toml --release``
     - 30 min 19 s
     - ``PASS  record       17 of 17 items passed`` and ``SIGNOFF PASS saft: 32 passed; not applicable: rebuilt, levels``
   * - ``make views``
     - 1 min 15 s
     - ``views: PASS pin order, outline and every pin shape of the abstract equal tests/cases/boundary_1.2.txt``, the three rule lines and the three abstract lines at 0 breaches, the view check at both grades (180 arcs each) and the 17 views

The record check is not applicable in a run that writes the record, and the
release bars then compared the figures with it. Nothing stands in
``signoff/pending`` or ``tb/pending``, and the 80 MHz run leaves out only the
checks that do not depend on the period. Every goal of versions 1.4 and 1.5
is met:

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   ir_drop_pct: 1.281 (at most 1.4)
   power_mw: 188.84 (at most 200)
   cell_area_um2: 4.6053e+05 (at most 4.8297e+05)
   clock_slew_ps: 118.36 (at most 120)
   cells_added: 0 (at most 0)
   cells_removed: 0 (at most 0)
   cells_moved: 0 (at most 0)
   cells_resized: 0 (at most 0)
   PASS  frozen       6 of 6 items passed
   PASS  faults       13 of 13 items passed, 157 s
   mutants all: 27 of 30 caught; control: 18 of 20 caught
   drop/vccd1: 1.281 % (at most 2), 23.1 mV at u_window.u_bank5.u_macro
   drop/vssd1: 1.2476 % (at most 2), 22.5 mV at u_window.u_bank5.u_macro

The project's own checks in ``make signoff`` gave, among their lines:

.. code-block:: text

   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock_report: PASS clk insertion delay 2.769 to 3.182 ns (mean 2.983) over 6853 sinks, within 3.50 ns
   clock_report: 49 spare groups, farthest 84.0 um from an ungated leaf net of clk, limit 100 um
   clock_report: 20 of 20 macro clock pins behind a gate of their own, at most 0.118 ns from the ungated mean of 2.959 ns over 1927 registers, limit 0.50 ns
   scan_shift: PASS chain 1, 256 bits out after exactly 977 cycles
   gate_check: PASS, 24 of 24 runs passed on netlist .../build/eco/layout/final/saft.v in 37 s
   select_paths: PASS slow setup worst slack 1.439 ns at u_capture.u_ram1.u_macro/addr1[2] over 530 endpoints
   eco_paths: ss_100C_1v60 setup worst 1.131 ns at u_csr.rdata_q[0]$_DFF_PP0_/D in func
   eco_paths: ff_n40C_1v95 hold worst 0.219 ns at spare_g35_flop/SCD in func

The patched paths at both grades, from ``scripts/eco_paths.py`` on the
sign-off timing of each grade, each the worst over ``func``, ``bist`` and
``shift`` (setup includes recovery and hold includes removal at clear pins;
shift times no removal from the reset pins):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at ss, 100 / 80 MHz (ns)
     - hold at ss / tt / ff, both grades (ns)
   * - ``spare_g35_flop/D`` (CTRL.ENABLE into the new flop)
     - +7.065 / +9.565
     - +1.618 / +0.806 / +0.467
   * - ``spare_g35_flop/SCD`` (chain 1 into the new flop, shift)
     - +7.984 / +10.484
     - +1.026 / +0.434 / +0.219
   * - ``u_tracker.previous[12]/SCD`` (chain 1 after the new flop)
     - +8.180 / +10.680
     - +0.884 / +0.398 / +0.221
   * - ``spare_g35_flop/RESET_B`` (core reset, worst in shift)
     - +1.457 / +1.457
     - +3.508 / +1.905 / +1.226
   * - ``u_csr.error_q[3]/D`` (the HELD term)
     - +1.146 / +3.646
     - +1.413 / +0.678 / +0.396
   * - ``u_csr.rdata_q[0]/D`` (ID bit 0)
     - +1.131 / +3.631
     - +1.915 / +0.932 / +0.554
   * - ``u_axil.state_q[0]/D`` (RESPOND exit)
     - +3.937 / +7.357
     - +1.429 / +0.684 / +0.397
   * - ``u_axil.state_q[1]/D`` (RESPOND exit)
     - +3.950 / +8.289
     - +1.307 / +0.658 / +0.352
   * - ``u_axil.bvalid_q/RESET_B`` (the pin and the synchronizer)
     - +6.421 / +7.925
     - +1.160 / +0.559 / +0.338
   * - ``u_axil.rvalid_q/RESET_B`` (the pin and the synchronizer)
     - +6.422 / +7.926
     - +1.136 / +0.544 / +0.326

The new flop's clock pin is reached at 3.041 ns at ss, inside the range of
2.800 to 3.153 ns of ``clk`` in sign-off's timing, with 93 ps of slew at ss,
60 ps at tt and 46 ps at ff, while the worst clock-pin slew of the block stays
118.36 ps at tt.

.. list-table:: Version 1.5 at both grades against version 1.4
   :header-rows: 1

   * - figure
     - 1.5 at 100 MHz
     - 1.5 at 80 MHz
     - 1.4 at 100 MHz
     - 1.4 at 80 MHz
   * - power, workload
     - 188.8 mW
     - 171.1 mW
     - 188.8 mW
     - 171.1 mW
   * - clock / sequential / combinational / macro
     - 22.9 / 20.0 / 16.3 / 129.6 mW
     - 18.4 / 16.0 / 13.0 / 123.7 mW
     - 22.9 / 20.0 / 16.3 / 129.6 mW
     - 18.3 / 16.0 / 13.0 / 123.7 mW
   * - drop, worst rail
     - 1.28% (vccd1), vssd1 1.25%
     - 1.20% (vccd1), vssd1 1.15%
     - 1.28% (vccd1), vssd1 1.25%
     - 1.20% (vccd1), vssd1 1.15%
   * - setup at ss (func, bist / shift)
     - +0.257 / +0.941 ns
     - +1.493 / +0.941 ns
     - +0.256 / +0.941 ns
     - +1.493 / +0.941 ns
   * - hold at ss / tt / ff
     - +0.550 / +0.261 / +0.127 ns
     - the same
     - +0.550 / +0.261 / +0.127 ns
     - the same
   * - clock insertion on ``clk`` at ss (clock report), skew, clock slew
     - 2.769 to 3.182 ns (mean 2.983) over 6,853 sinks, 0.353 ns, 118.36 ps
     - the same tree
     - 2.768 to 3.182 ns (mean 2.983) over 6,852 sinks, 0.353 ns, 118.36 ps
     - the same tree
   * - cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; 21
     - the same layout
     - fresh layout
     - fresh layout
   * - placed cells, synthesized cells
     - 41,672 (6 spares used), 28,218 of the 1.5 RTL
     - the same layout
     - 41,672, 28,191
     - the same layout
   * - standard-cell area, wire
     - 460,532 um2, 2,320,270 um
     - the same layout
     - 460,532 um2, 2,319,330 um
     - the same layout
   * - scan chains on ``clk``
     - 976 each, chain 1 977
     - the same
     - 976 each
     - the same
   * - column cycles, self-test cycles (RTL and routed netlist)
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
   * - mutant draw (all, control)
     - 27 of 30, 18 of 20
     - not run
     - 26 of 30, 18 of 20
     - not run
   * - rule breaches (rules 1, 2, 3)
     - 0, 0, 0
     - the same layout
     - 0, 0, 0
     - the same layout

Not run here: ``make mutant-proof``, which passed outside the release steps
on a working tree whose RTL, scripts and proof files are those of commit
e94f11a (``mutant_proof: PASS after 791 s``, see run mutant-proof-2), and ``make
power-estimate`` and ``make ir-estimate``, which sit outside the release
steps. ``make ir-requirements`` ran afterwards on the release's build and
gave the estimates at the requirements' macro power that the integration
notes quote: 1.01% (18.2 mV, vssd1) at 159.2 mW for 100 MHz and 0.81% (14.6 mV, vssd1) at 127.4 mW for 80 MHz, the figures of 1.4.

Two earlier attempts did not count. On a clone of commit 74e394a, ``make
signoff`` passed every check but faults, which caught 11
of 13: the two macro gate faults, whose command is ``make gate-check-rtl``,
passed without their message. That target had the version 1.5 copy of the RTL
as a prerequisite, and in sign-off's copy of the project make found the copied
files older than their stamp and made the copy again from ``rtl/`` and the
patch, which took the planted fault back out. The target now reads the copy as
it stands (commit 450e109), and the faults check caught 13 of 13 on the
working tree before the next attempt. The second attempt, on 1aecc3f, stopped
at its first sign-off run with ``SIGNOFF ERROR: ... holds files that signoff
did not write``, because the release run of the first attempt was still
writing into the build folder that the second one had just made anew. Neither
changed the design or its checks.
