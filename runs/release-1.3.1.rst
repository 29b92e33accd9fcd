release-1.3.1: the clean-checkout run of version 1.3.1
======================================================

A clean clone of commit 9d6191b with an empty ``build`` ran the three release
steps one after another. ``make signoff`` ran with ``SIGNOFF_FLAGS=--record``
and rewrote ``runs/signoff.csv``, which the next commit holds. The routed DEF
came out byte for byte as in run signoff-7 (sha256 e4cbfc7736e32396...).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - last lines
   * - ``make signoff``
     - 38 min 3 s
     - ``SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, record``, then the 80 MHz run ``SIGNOFF PARTIAL saft (not signed off): 13 passed; ...`` and ``signoff: every check passed``
   * - ``signoff run signoff/saft.toml --release``
     - 21 min 41 s
     - ``PASS  record       17 of 17 items passed`` and ``SIGNOFF PASS saft: 31 passed; not applicable: frozen, rebuilt, levels``
   * - ``make views``
     - 1 min 5 s
     - ``views: PASS pin order, outline and every pin shape of the abstract equal tests/cases/boundary_1.2.txt``, the three rule lines at 0 breaches, the view check at both grades (180 arcs each) and the 17 views

The record check is not applicable in a run that writes the record, and the
release bars then compared 17 figures with it. Nothing stands in
``signoff/pending``, and the 80 MHz run leaves out only the checks that do not
depend on the period. Version 1.3.1 is signed off.

.. list-table:: Version 1.3.1 at both grades against versions 1.3 and 1.2
   :header-rows: 1

   * - figure
     - 1.3.1 at 100 MHz
     - 1.3.1 at 80 MHz
     - 1.3 at 100 MHz
     - 1.2 at 80 MHz
   * - setup at ss (func, bist / shift)
     - +0.261 / +1.808 ns
     - +2.555 / +1.808 ns
     - +0.184 / +1.206 ns
     - +0.983 / +1.496 ns
   * - hold at ff
     - +0.120 ns
     - +0.120 ns
     - +0.105 ns
     - +0.128 ns
   * - power, workload
     - 223.6 mW
     - 198.9 mW
     - 223.4 mW
     - 176.0 mW
   * - drop, worst rail
     - 1.46% (vssd1)
     - 1.33%
     - 1.71% (vccd1)
     - 1.37%
   * - column cycles, self-test cycles (RTL and routed netlist)
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
     - 384, 5,129
   * - placed cells, synthesized cells
     - 41,538, 27,931
     - the same layout
     - 42,163, 28,398
     - 39,584, 26,940
   * - clock insertion on ``clk`` at ss, port skew
     - 3.161 ns, 0.161 ns
     - the same tree
     - 2.938 ns, 0.125 ns
     - 3.075 ns, 0.140 ns
   * - rule breaches (rules 1, 2, 3)
     - 0, 0, 0
     - the same layout
     - 0, 0, 0
     - 0, 0, 0

Not run here: ``make mutant-proof`` (run mutant-proof-1) and ``make
ir-estimate``, which sit outside the release steps.
