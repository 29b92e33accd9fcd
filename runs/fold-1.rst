fold-1: rtl/ of version 1.6 against the RTL of version 1.5
==========================================================

Version 1.6 writes the function of version 1.5 into ``rtl/``, and changes
only the AXI4-Lite slave, which gains the response hold ``resp_rst_n``, and
the top, which drives it from a third reset synchronizer
``u_rst_axil_resp``. This run proves with the equivalence checker, one
module at a time, that every other unit of ``rtl/`` is equal to its copy in
the 1.5 RTL, and shows where the slave and the top differ from theirs.

The 1.5 copy is ``rtl/`` of commit e94f11a with ``eco/rtl-1.5.patch`` of the
same commit applied by ``patch -p1 --fuzz=0``. Before any proof,
``scripts/fold_check.py`` checks the copy against ``eco/rtl-1.5.sha256`` of
that commit, the sums that the 1.5 build checked its own copy against.
``make fold`` ran at commit 706e916 and passed in 19 s (55 s of CPU time)::

    fold: 1.5 copy: rtl/ of e94f11a with eco/rtl-1.5.patch, sums of eco/rtl-1.5.sha256 match
    fold: axil_slave ports: 28 in 1.5, 28 in 1.6, only in 1.5: axil_rst_pin_n, only in 1.6: resp_rst_n
    fold: saft ports: 37 in 1.5, 37 in 1.6, only in 1.5: none, only in 1.6: none
    fold: PASS: 19 units, 0 failed, after 19 s

Method
------

Each proof compares one module at its own ports, with the 1.5 copy as the
golden side and ``rtl/`` as the candidate. It reads the module's file, the
files of the modules below it and ``saft_pkg.sv``, which holds no module. The
module's resets are held low together at the start, for one cycle of the
clock in the units of one clock and without a counted edge in ``saft``. Every
input is free after that, the resets included, so a reset of one domain
alone in mid-traffic is part of each proof. The three units
without a reset (``clock_gate``, ``linearizer_sqrt`` and ``das_adder_tree``)
are compared register by register from the first cycle, both copies starting
from the same power-up state. The SRAM macros are boxes compared at their
pins, and the clock gate cell is read from the cell library.

Where the design sets a parameter to two values, each value gets a proof
(``SYNC_ASSERT`` of ``reset_sync``, ``WRITE_PORT`` of ``das_read_unit``).
``das_engine`` and ``saft`` are proved at their default ``APERTURE`` of 16,
the only value in use. Seven references of the 1.5 copy hold an x constant
for the unreachable default of a case, and such an x may take any value in
the proof: ``axis_ingest``, ``lateral_tracker``,
``depth_linearizer``, ``das_engine``, ``image_output``, ``mbist_controller``
and ``saft``.

The proofs run two at a time with 4 threads each, the largest first. A proof
that ends undecided, runs past 1,200 s or ends in any other way than its
expected verdict fails the unit, and a unit fails the run. The script also
fails when a module of either copy has no proof.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 22 24

   * - unit
     - clock
     - reset held at the start
     - verdict
     - time (s)
   * - ``clock_gate``
     - ``clk``
     - none
     - equal
     - 0.5
   * - ``reset_sync``
     - ``clk``
     - ``rst_in_n``
     - equal, ``SYNC_ASSERT`` 0 and 1
     - 0.4, 0.4
   * - ``mbist_checker``
     - ``clk``
     - ``rst_n``
     - equal
     - 0.4
   * - ``sram_512x32``
     - ``clk``
     - ``rst_n``
     - equal, 1 macro box
     - 0.5
   * - ``axis_ingest``
     - ``clk``
     - ``rst_n``
     - equal
     - 0.6
   * - ``tracker_divider``
     - ``clk``
     - ``rst_n``
     - equal
     - 0.5
   * - ``lateral_tracker``
     - ``clk``
     - ``rst_n``
     - equal
     - 2.1
   * - ``capture_buffer``
     - ``clk``
     - ``rst_n``
     - equal, 2 macro boxes
     - 0.7
   * - ``linearizer_sqrt``
     - ``clk``
     - none
     - equal
     - 1.0
   * - ``depth_linearizer``
     - ``clk``
     - ``rst_n``
     - equal
     - 2.1
   * - ``window_writer``
     - ``clk``
     - ``rst_n``
     - equal, 8 macro boxes
     - 1.0
   * - ``das_read_unit``
     - ``clk``
     - ``rst_n``
     - equal, ``WRITE_PORT`` 0 and 1
     - 0.6, 0.6
   * - ``das_adder_tree``
     - ``clk``
     - none
     - equal
     - 0.8
   * - ``das_engine``
     - ``clk``
     - ``rst_n``
     - equal
     - 3.2
   * - ``image_output``
     - ``clk``
     - ``rst_n``
     - equal
     - 1.0
   * - ``mbist_controller``
     - ``clk``
     - ``rst_n``
     - equal
     - 0.5
   * - ``csr``
     - ``clk``
     - ``rst_n``
     - equal
     - 0.8
   * - ``axil_slave``
     - ``axil_clk``
     - ``axil_rst_n``, ``core_rst_n``, ``resp_rst_n``
     - different, as listed below
     - 0.4, 0.4, 0.4
   * - ``saft``
     - ``clk``, ``axil_clk``
     - ``rst_n``, ``axil_rst_n``
     - different, as listed below, 10 macro boxes
     - 10.8, 9.1

The units that differ
---------------------

In the 1.5 slave, the clear of ``bvalid_q`` and ``rvalid_q`` is the AND of
``axil_rst_n`` and the raw pin ``axil_rst_pin_n``, so either one clears
them. In 1.6 the input
``resp_rst_n`` takes the pin's place and clears the two valids alone, and
WAIT_ACK moves to RESPOND, sets a valid and loads the read data only while it
is high (the net ``respond``). The slave was proved three times:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - proof
     - result
   * - at the slave's own ports
     - refused, because the port lists differ in that one name
   * - the 1.5 slave under the port names of 1.6
       (``tests/cases/axil_slave_hold_ports.sv`` drives its
       ``axil_rst_pin_n`` from a port named ``resp_rst_n``)
     - not equivalent at ``s_axil_bvalid`` in frame 10, with ``respond``
       and the clear of ``bvalid_q`` among the suspects
   * - the same, with ``resp_rst_n`` held at 1 and only ``axil_rst_n`` and
       ``core_rst_n`` in the reset
     - not equivalent at ``s_axil_bvalid`` in frame 3, and the checker
       lists only the clear pins of the two valids as points that differ

::

    fold: axil_slave (ports): REFUSED after 0.4 s, refused expected
    fold:   axil_slave: difference at port s_axil_bvalid in frame 10, waves in trace.vcd
    fold: axil_slave (ports of 1.6): DIFFERENT after 0.4 s, different expected
    fold:   axil_slave: difference at port s_axil_bvalid in frame 3, waves in trace.vcd
    fold: axil_slave (ports of 1.6, resp_rst_n held at 1): DIFFERENT after 0.4 s, different expected

The checker's own lines for these proofs are quoted in the Tools document,
section Unit equivalence.

By the checker's diagnosis of the third proof, with the hold high every
register of the slave takes the same next state as in 1.5, and the copies
differ only in what clears the valids. It takes the place of a proof with
``resp_rst_n`` held high only outside the reset, against the 1.5 slave with
``axil_rst_pin_n`` held high. The checker refuses a job that holds an input
and also names it in the reset, so that proof was not run. Note that it
would not hold with ``axil_rst_n`` free after the reset either, because a
later fall of ``axil_rst_n`` clears the 1.5 valids and leaves those of 1.6
as they are while the hold stays high.

``saft`` has the same ports in both copies. Its proof ends not equivalent at
``s_axil_rdata[0]`` in frame 14, with the hold's net among the suspects and
the two flops of ``u_rst_axil_resp`` as the only registers of 1.6 without a
partner. With ``test_mode`` held at 1, which bypasses all three reset
synchronizers, the hold is the raw ``axil_rst_n`` as the 1.5 valids' pin
clear is, and the two copies of ``saft`` are equal. ``test_mode`` reaches
nothing else but ``scan_out``, so this proof compares the rest of the top
level in full::

    fold:   saft: difference at port s_axil_rdata[0] in frame 14, waves in trace.vcd
    fold: saft (ports): DIFFERENT after 10.8 s, different expected
    fold: saft (ports, test_mode held at 1): EQUAL after 9.1 s, equal expected
    fold: VERDICT saft: DIFFERENT as listed, the third reset synchronizer u_rst_axil_resp drives the response hold of u_axil, in 19.8 s

Checks seen to fail
-------------------

``make fold FOLD_OPTIONS="--plant tests/cases/fold_planted.patch"`` applies a
one-line change to a copy of ``rtl/``, in which port 1 of
``mbist_checker`` compares the read data of port 0. The run failed after
655 s. ``mbist_checker`` and the three units that contain it were found
different (0.7 s to 4.9 s), and the proof of ``saft`` with ``test_mode`` held
at 1 ended without an answer after 655 s, which fails as well::

    fold:   mbist_checker: difference at port fail in frame 6, waves in trace.vcd
    fold: VERDICT mbist_checker: FAIL, ports different where equal was expected, in 0.8 s
    fold: VERDICT saft: FAIL, ports, test_mode held at 1 undecided where equal was expected, in 667.5 s
    fold: FAIL: 19 units, 5 failed, after 655 s

The first proof of ``saft`` still ended different, as it must, but on the
planted change, so its verdict alone cannot tell the listed difference from
another one. With ``UNIT_EQUIVALENCE=false``, which exits 1 like a
difference, every proof of the slave ended CRASHED and the unit failed,
because the script takes a difference only with the closing result line of
the equivalence wrapper.

On the way, the first proofs of the three units without a reset were
refused, because register-by-register comparison does not let an x of the
golden take any value. Their references hold no x, and the wrapper now lets
an x take any value only where the findings of the golden name one. The
wrapper of the mutant proof now calls the same script, and its tracker
mutant still ends not equivalent at ``err_peak`` in 40 s.

Not checked
-----------

The proofs are made on the RTL alone and say nothing of netlists. Glitches
on clocks and resets and clock-domain crossings are not judged, since the
single-clock proofs treat the checker's control rule as a guard only and the
``saft`` proofs run without it. In the logic that the checker reads, the
hold is released exactly at the second edge after the rise, so a release at
the third edge, which depends on where the rise falls against an edge, is
outside the proofs. The macros are compared at their pins, and the SRAM's
function is not part of any proof. Each proof starts from all resets of its
unit low at once.

In ``saft``, the paths that ``test_mode`` at 1 bypasses (the three
synchronizer outputs with ``test_mode`` low) are compared only in the proof
that ends on the response hold, so a second difference there would not be
told apart from it. ``reset_sync`` is proved equal on its own with both
values of ``SYNC_ASSERT``, and the wiring of the three instances in
``saft.sv`` was read and not proved. The witnesses of
the two differing units were not replayed in a simulation. They carry the
checker's own choice, frame by frame, where a clock edge and a clear meet,
and a plain replay of the slave's inputs did not show the difference.
Parameter values other than those in use were not proved.
