release-1.4: the clean-checkout run of version 1.4
==================================================

A clean clone of commit 35cb850 with an empty ``build`` ran the three release
steps one after another. ``make signoff`` ran with ``SIGNOFF_FLAGS=--record``
and rewrote ``runs/signoff.csv``, which the next commit holds. The routed DEF
(sha256 e05f39f83e9c018b...) is byte for byte that of the layout on which run
power-2 measured 188.83 mW.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - last lines
   * - ``make signoff``
     - 39 min 45 s
     - ``SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, record``, then the 80 MHz run ``SIGNOFF PARTIAL saft (not signed off): 13 passed; ...`` and ``signoff: every check passed``
   * - ``signoff run signoff/saft.toml --release``
     - 25 min 39 s
     - ``PASS  record       17 of 17 items passed`` and ``SIGNOFF PASS saft: 31 passed; not applicable: frozen, rebuilt, levels``
   * - ``make views``
     - 1 min 4 s
     - ``views: PASS pin order, outline and every pin shape of the abstract equal tests/cases/boundary_1.2.txt``, the three rule lines and the three abstract lines at 0 breaches, the view check at both grades (180 arcs each) and the 17 views

The record check is not applicable in a run that writes the record, and the
release bars then compared the figures with it. Nothing stands in
``signoff/pending`` or ``tb/pending``, and the 80 MHz run leaves out only the
checks that do not depend on the period. Every goal of version 1.4 is met:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   ir_drop_pct: 1.281 (at most 1.4)
   power_mw: 188.83 (at most 200)
   cell_area_um2: 4.6053e+05 (at most 4.8297e+05)
   clock_slew_ps: 118.36 (at most 120)
   PASS  faults       9 of 9 items passed, 76 s
   drop/vccd1: 1.281 % (at most 2), 23.1 mV at u_window.u_bank5.u_macro
   drop/vssd1: 1.2476 % (at most 2), 22.5 mV at u_window.u_bank5.u_macro

The project's own checks in ``make signoff`` gave, among their lines:

.. code-block:: text

   check_rules: PASS rule 1, 0 breaches (clock nets above the final buffer level on met3 and met4 only)
   check_rules: PASS rule 2, 0 breaches (one free site beside each cell with six or more signal pins)
   check_rules: PASS rule 3, 0 breaches (every fourth met4 track outside the macros empty)
   clock_report: PASS clk insertion delay 2.768 to 3.182 ns (mean 2.983) over 6852 sinks, within 3.50 ns
   clock_report: 49 spare groups, farthest 84.0 um from an ungated leaf net of clk, limit 100 um
   clock_report: 20 of 20 macro clock pins behind a gate of their own, at most 0.118 ns from the ungated mean of 2.959 ns over 1926 registers, limit 0.50 ns
   gate_check: PASS, 24 of 24 runs passed on netlist .../build/flow/final/saft.v in 42 s
   select_paths: PASS slow setup worst slack 1.442 ns at u_capture.u_ram1.u_macro/addr1[2] over 530 endpoints

.. list-table:: Version 1.4 at both grades against version 1.3.1
   :header-rows: 1

   * - figure
     - 1.4 at 100 MHz
     - 1.4 at 80 MHz
     - 1.3.1 at 100 MHz
     - 1.3.1 at 80 MHz
   * - power, workload
     - 188.8 mW
     - 171.1 mW
     - 223.6 mW
     - 198.9 mW
   * - clock / sequential / combinational / macro
     - 22.9 / 20.0 / 16.3 / 129.6 mW
     - 18.3 / 16.0 / 13.0 / 123.7 mW
     - 25.5 / 24.6 / 17.7 / 155.9 mW
     - not recorded
   * - drop, worst rail
     - 1.28% (vccd1), vssd1 1.25%
     - 1.20% (vccd1), vssd1 1.15%
     - 1.46% (vssd1)
     - 1.33%
   * - setup at ss (func, bist / shift)
     - +0.256 / +0.941 ns
     - +1.493 / +0.941 ns
     - +0.261 / +1.808 ns
     - +2.555 / +1.808 ns
   * - hold at ss / tt / ff
     - +0.550 / +0.261 / +0.127 ns
     - the same
     - +0.520 / +0.239 / +0.120 ns
     - the same
   * - clock insertion on ``clk`` at ss (clock report), skew, port skew, clock slew
     - 3.182 ns (mean 2.983), 0.353 ns, 0.160 ns, 118 ps
     - the same tree
     - 3.161 ns (mean 2.961), 0.287 ns, 0.161 ns, 111 ps
     - the same tree
   * - placed cells, synthesized cells
     - 41,672, 28,191
     - the same layout
     - 41,538, 27,931
     - the same layout
   * - standard-cell area
     - 460,532 um2
     - the same layout
     - 473,500 um2
     - the same layout
   * - column cycles, self-test cycles (RTL and routed netlist)
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
   * - rule breaches (rules 1, 2, 3)
     - 0, 0, 0
     - the same layout
     - 0, 0, 0
     - the same layout

The breakdown of the 188.8 mW by unit and class is in run power-2. Not run
here: ``make mutant-proof``, which passed outside the release steps on a working
tree whose RTL and proof files are those of commit 35cb850 (``mutant_proof: PASS after 227 s``), ``make power-estimate``
and ``make ir-estimate``, which sit outside the release steps. ``make
ir-requirements`` ran afterwards on the release's build and gave the
estimates at the requirements' macro power that the integration notes
quote: 1.01% (18.2 mV, vssd1) at 159.2 mW for 100 MHz and 0.81% (14.6 mV,
vssd1) at 127.4 mW for 80 MHz.
