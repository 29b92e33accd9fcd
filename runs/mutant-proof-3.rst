mutant-proof-3
==============

The sign-off mutant draw on the RTL of version 1.6, with its default seed,
catches 27 of the 30 mutants over all modules (the bar is 26) and 18 of the
20 in control logic (the bar is 14). It leaves the five survivors of the 1.5
draw, with the same numbers, because their modules (``lateral_tracker``,
``window_writer``, ``depth_linearizer`` and ``das_engine``) are the same in
1.5 and 1.6, as run fold-1 proves. This run repeats every proof of run
mutant-proof-2 on ``rtl/`` of version 1.6 in place of the patched copy of
1.5.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - mutant
     - proof
   * - 11
     - bit 0 of a constant inverted in ``else if (bist_flush)`` (``lateral_tracker.sv:229``)
     - equivalence at the tracker's ports under the entry fact, and the fact at the ports of ``saft``
   * - 20
     - ``pending_valid`` stuck at 0 in ``window_busy`` (``window_writer.sv:164``)
     - ``tests/cases/window_busy.sby``: STATUS.ACTIVE the same in every cycle
   * - 22
     - bit 1 of ``write_data`` inverted (``window_writer.sv:114``)
     - ``tests/cases/write_data_hold.sby``: the register equals the RTL's at every port-0 bank write
   * - 92
     - condition of ``low_value`` stuck at 1 (``depth_linearizer.sv:373``)
     - ``tests/cases/linearizer_pairing.sby``: a completing depth follows the even depth of its word by one edge
   * - 95
     - ``line_drained`` never reset (``das_engine.sv:89``)
     - ``tests/cases/drained_reset.sby``: the register equals the RTL's whenever ``core_rst_n`` is high

``make mutant-proof`` ran at commit 4ee1350 and passed in 463 s. The jobs read
the files of ``design.json``, which now name ``rtl/``. The lines of the run::

    mutant_proof: linearizer_pairing prove: PASS after 134 s
    mutant_proof: window_busy prove: PASS after 4 s
    mutant_proof: window_busy planted: FAIL after 9 s
    mutant_proof: write_data_hold prove: PASS after 3 s
    mutant_proof: write_data_hold planted: FAIL after 6 s
    mutant_proof: drained_reset prove: PASS after 3 s
    mutant_proof: drained_reset planted: FAIL after 5 s
    mutant_proof: RESULT tracker_flush_mutant.patch: PROVED EQUIVALENT at the ports of saft, from the entry fact and the tracker under it
    mutant_proof: RESULT tracker_left_mutant.patch: NOT EQUIVALENT at the outputs of u_tracker under the entry fact
    mutant_proof: self-test PASS: the planted mutant is shown to differ
    mutant_proof: PASS after 463 s

Every cover task passed as well. For the planted tracker mutant, the first
proof under the entry fact gave no answer after 105 s and the second found
the difference after 23 s, as the script allows.

What stays open is that of mutant-proof-2. The proofs rest on facts read from
the RTL (which unit reads each mutated signal), the proof of 22 also rests on
the macro taking write data only at a write edge, the proof of 95 holds with
``test_mode`` at 0, and the job of 92 has no planted task that make shows
failing. The sign-off check still counts all five as survivors.
