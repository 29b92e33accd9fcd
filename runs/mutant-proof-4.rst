mutant-proof-4
==============

The sign-off mutant draw on the RTL of version 1.7, with its default seed,
catches 28 of the 30 mutants over all modules (the bar is 26) and 18 of the
20 in control logic (the bar is 14). The tracker's flush mutant, number 11,
is now proved equivalent by the mutant check itself, so it is no longer a
survivor there. The survivors are the mutants 20 and 22 of the 1.6 draw,
numbered 21 and 23 in this one, and 92 and 95. Their modules
(``window_writer``, ``depth_linearizer`` and ``das_engine``) are the same in
1.6 and 1.7, as run fold-2 proves. This run repeats every proof of run
mutant-proof-3 on ``rtl/`` of version 1.7.

The context that the tracker proof wraps round ``lateral_tracker`` had to
follow the renamed configuration inputs (``beat_template``,
``beat_gate_start``, ``beat_gate_length``), and without that change the run
stopped in elaboration. ``make mutant-proof`` then ran at commit 9337244
and passed in 938 s, most of it in the linearizer job, which ran beside other
work on the machine (134 s in mutant-proof-3)::

    mutant_proof: linearizer_pairing prove: PASS after 548 s
    mutant_proof: window_busy prove: PASS after 5 s
    mutant_proof: window_busy planted: FAIL after 10 s
    mutant_proof: write_data_hold prove: PASS after 6 s
    mutant_proof: write_data_hold planted: FAIL after 10 s
    mutant_proof: drained_reset prove: PASS after 6 s
    mutant_proof: drained_reset planted: FAIL after 8 s
    mutant_proof: RESULT tracker_flush_mutant.patch: PROVED EQUIVALENT at the ports of saft, from the entry fact and the tracker under it
    mutant_proof: RESULT tracker_left_mutant.patch: NOT EQUIVALENT at the outputs of u_tracker under the entry fact
    mutant_proof: PASS after 938 s

Every cover task was reached, and every planted task failed, as it must. The
proofs rest on the same facts read by hand as in mutant-proof-3.
