mutant-proof-1
==============

The mutant check of sign-off draws a mutant that no testbench run catches.
It inverts the constant that ``u_tracker.previous_searched`` takes in the
``bist_flush`` branch of the peak search, so the register holds 1 instead of
0 after a flush. The check places it at ``rtl/lateral_tracker.sv:223``, the
line of the branch, and the assignment itself is line 228.
``make mutant-proof`` settles whether any port can show it. The RTL is that
of commit cdad388, and the mutant is ``tests/cases/tracker_flush_mutant.patch``,
applied to a copy in ``build/mutant_proof``.

Method
------

The proof runs in three steps, each from reset.

1. The equivalence checker compares the tracker with its mutant at the
   ports of ``lateral_tracker``, with every input free. It found a
   difference, so the mutant is visible at the tracker's own outputs and the
   proof needs the tracker's context in the block.
2. The open solver proves a fact about ``saft``, which the tracker's context
   guarantees. After a core reset or a flush, the first stored beat that the
   tracker takes has ``beat_first`` high. The ingest clears its count and its
   skid buffer while the self-test is busy and drops the beats of the scan
   that a start cut, and ``bist_busy`` rises with ``bist_flush``. The proof
   is made on the RTL of ``saft`` with ``tests/cases/tracker_entry_check.sv``
   bound into it. The macros, ``beat_ready``, ``cfg_enable``,
   ``mbist_start`` and ``bist_fail`` are left free, and so are ``test_mode``,
   ``scan_en`` and both clocks, so the fact holds for any behaviour of those
   units.
3. The open solver proves the outputs of the original and the mutated
   tracker equal under that fact. ``tests/cases/tracker_context.sv`` raises
   ``beat_first`` on the first stored beat after a reset or flush, which
   changes no sequence that the fact allows and turns every other sequence
   into one that it allows. All other inputs are free.

Steps 2 and 3 together give the block's ports. Along every run of ``saft``
the tracker's inputs obey the fact, so the original and the mutated tracker
give the same outputs, and the rest of the block then sees the same values
in every cycle.

In step 3 the two copies stand side by side in ``tests/cases/tracker_miter.sv``.
Every register that the mutated register cannot reach is shared between the
copies, because outside that cone both hold the same logic on the same
inputs. The cone is ``previous_searched``, ``left_ok``, ``interior_q``,
``t0_value`` and ``err_peak``. Its one register without a reset
(``interior_q``) starts equal in both copies. The clock gate cell is
modelled by ``tests/cases/sdlclkp_model.v`` as a latch and an AND gate, the
x values of the RTL are taken as 0 in both copies, and the solver steps
the clock with ``multiclock on``.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - method
     - result
     - time
   * - tracker ports, inputs free
     - equivalence checker, mode reset
     - NOT EQUIVALENT at ``err_peak``, witness of 807 frames
     - 46 s
   * - entry fact on ``saft``
     - abc pdr, unbounded, then a cover run that reaches a stored beat on either side of the fact
     - proved, both beats reached within 40 steps
     - 13 s and 32 s
   * - tracker under the entry fact
     - abc pdr, unbounded
     - EQUIVALENT
     - 15 s
   * - tracker without the entry fact (self-test)
     - abc pdr, then bmc to 80 steps
     - NOT EQUIVALENT at ``t0_value`` and ``err_peak``, 17 clock edges
     - 24 s and 33 s
   * - planted mutant, ``left_ok <= 1'b1`` (self-test)
     - equivalence checker, then abc pdr and bmc
     - NOT EQUIVALENT at the tracker ports (201 frames) and under the entry fact (17 clock edges)
     - 37 s, 23 s and 28 s

The mutant is therefore proved equivalent to the RTL at the ports of
``saft``, by unbounded proofs, and no testbench at those ports can catch it.
The script printed::

    mutant_proof: RESULT tracker_flush_mutant.patch: PROVED EQUIVALENT at the ports of saft, from the entry fact and the tracker under it
    mutant_proof: RESULT tracker_left_mutant.patch: NOT EQUIVALENT at the outputs of u_tracker under the entry fact
    mutant_proof: self-test PASS: the planted mutant is shown to differ
    mutant_proof: PASS after 251 s

Without the fact, the trace shows a flush with a beat in its cycle, followed
by stored beats that are not the first of a scan. The mutated
``previous_searched`` then lets a peak at the first searched position count
as interior, and ``t0_value`` and ``err_peak`` differ after the scan's end.

Two wider runs of the equivalence checker ended without an answer and
count as failed. One compared the whole of ``saft`` with its mutant (833 s),
and the other compared the tracker behind the context wrapper (436 s).

The proof was repeated on the RTL of version 1.3, with the checker's byte
flags and the credit count change (commit 76b4d03 and later, the tracker and
the ingest unchanged), and passed after 312 s with the same results. In the
whole sign-off run signoff-5 the mutant check drew the mutant again and set it
aside by its own rule.

Not checked
-----------

The proof covers the functional and self-test modes at the RTL. The scan
chains, which are stitched in layout, are outside it. Whether the testbench
catches the planted mutant was not run. The sign-off mutant check judges a
mutant by its own analysis, so a later draw may count it as a survivor again.
