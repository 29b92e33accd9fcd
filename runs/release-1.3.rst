release-1.3: the clean-checkout run of version 1.3
==================================================

A clean clone of commit 583afc4 with an empty ``build`` ran the three release
steps one after another, ``make views`` beside the release bars. The routed
DEF came out byte for byte as in run signoff-6 (sha256 a44739050dd142e4...).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - last lines
   * - ``make signoff``
     - 30 min 31 s
     - ``SIGNOFF OPEN saft (not signed off): 30 passed; open: goals; ...``, then the 80 MHz run ``SIGNOFF PARTIAL saft (not signed off): 13 passed; ...`` and ``signoff: every check passed``
   * - ``signoff run signoff/saft.toml --release``
     - 19 min 20 s
     - ``SIGNOFF FAIL saft (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels``
   * - ``make views``
     - 1 min 1 s
     - ``views: PASS pin order, outline and every pin shape of the abstract equal tests/cases/boundary_1.2.txt`` and the 17 views

The release bars fail on the one open item, the block's share of the drop
(``ir_drop_pct`` 1.714 against 1.5), which ``signoff/pending`` lists. Every
other check passed, the record among them (17 of 17 figures within 2% of
run signoff-6). Version 1.3 is therefore released without sign-off, as the
README says.

.. list-table:: Version 1.3 at both grades against version 1.2
   :header-rows: 1

   * - figure
     - 1.3 at 100 MHz
     - 1.3 at 80 MHz
     - 1.2 at 80 MHz
   * - setup at ss (func, bist / shift)
     - +0.184 / +1.206 ns
     - +2.586 / +1.206 ns
     - +0.983 / +1.496 ns
   * - hold at ff
     - +0.105 ns
     - +0.105 ns
     - +0.128 ns
   * - power, workload
     - 223.4 mW
     - 198.7 mW
     - 176.0 mW
   * - drop, vccd1
     - 1.71%
     - 1.58%
     - 1.37%
   * - column cycles, self-test cycles (RTL and routed netlist)
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
   * - placed cells, synthesized cells
     - 42,163, 28,398
     - the same layout
     - 39,584, 26,940
   * - clock insertion on ``clk`` at ss, port skew
     - 2.938 ns, 0.125 ns
     - the same tree
     - 3.075 ns, 0.140 ns
   * - rule breaches (rules 1, 2, 3)
     - 0, 0, 0
     - the same layout
     - 0, 0, 0

Not run here: ``make mutant-proof`` (run mutant-proof-1) and ``make
ir-estimate``, which sit outside the release steps.
