mutant-proof-2
==============

The sign-off mutant draw of version 1.5, with its default seed, leaves three
mutants that no testbench run catches. They are listed below with their
numbers in that draw. Each was argued unobservable in the testbench notes,
and this run replaces each argument by an unbounded proof on the RTL of
``saft`` as ``make eco-rtl`` builds it for version 1.5.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - mutant
     - what the proof shows
   * - 20
     - ``pending_valid`` stuck at 0 in ``window_busy`` (``window_writer.sv:164``)
     - STATUS.ACTIVE is the same with and without the term in every cycle
   * - 22
     - bit 1 of ``write_data`` inverted on the hold input (``window_writer.sv:114``)
     - the mutated register equals the RTL's at every port-0 bank write
   * - 95
     - ``line_drained`` without its reset (``das_engine.sv:89``)
     - the register equals the RTL's whenever ``core_rst_n`` is high

Method
------

Each proof is a job in ``tests/cases`` that binds a checker into ``saft``.
The checker holds a copy of the mutated logic next to the RTL, fed by the
same signals, and compares the two where the rest of the block can see
them. Every job starts in a core reset with ``scan_en`` and ``test_mode`` at
0, leaves all other inputs free and cuts the macros, so their read data is
free as well. Each job has three tasks:

- ``prove``, the unbounded proof,
- ``cover``, which reaches the state in which the argument matters, so the
  proof is not vacuous,
- ``planted``, a variant in which the argument does not hold, which must fail.

The jobs for 22 and 95 use ``abc pdr`` with both clocks free
(``multiclock on``), so a reset pulse between two clock edges is included.
The proof for 20 needs the linearizer's word count, which ``abc pdr`` did not
find on its own within 8 minutes on the whole block, with or without the
data paths cut. It was then given lemmas and proved by k-induction (smtbmc, yices,
depth 20) on a single-clock model. That model frees every register behind a
clock gate and every register of ``axil_clk``, and the job checks that no
other register remains. The lemmas are proved in the same run:

- a word at the linearizer's output carries the index ``word_count - 1``, and
  the last flag exactly at index 127,
- the words taken by the window writer plus the word slots held equal the
  even depths issued, modulo 128, and the slots held equal the words stored,
  at the output and still being formed,
- the address pipeline holds ``depth - exit_count`` depths while the scan
  runs, and all of them have left in DRAIN,
- an idle linearizer, and one in SETUP, holds no word, slot or depth,
- a pending word carries the index after the words taken, and with no scan
  open no word of the current scan has been taken besides it,
- a line end, the engine's ``closing`` and ``line_drained`` occur only while
  the writer waits for the drain with no scan open.

With these, a first word that waits with no scan open leaves the linearizer
active, and ``front_active`` is set one cycle later, which covers every
cycle in which the mutant's ``window_busy`` differs.

Results
-------

``make mutant-proof`` ran at commit f2e6274 on the version 1.5 RTL and
passed after 1,241 s. Two jobs were changed after it and rerun alone with
``--job``: the job for 22 at 8d07e64, which no longer assumes equal power-up
values, and the job for 20 at 4c5a619, which also checks that no memory or
latch is left in its model. The times of those two jobs are from the
reruns, the rest from the whole run.

.. list-table::
   :header-rows: 1

   * - job
     - task
     - result
     - time
   * - ``window_busy`` (20)
     - prove, k-induction to depth 20
     - PASS
     - 5 s
   * -
     - cover
     - a first word pending with no scan open, step 52
     - 8 s
   * -
     - planted, front term from the ingest alone, bmc to 80 steps
     - FAIL at step 52, as required
     - 9 s
   * - ``write_data_hold`` (22)
     - prove, abc pdr
     - PASS
     - 5 s
   * -
     - cover
     - a bank write right after the hold path made the registers differ, step 13
     - 11 s
   * -
     - planted, bit inverted on the load path
     - FAIL at step 9, as required
     - 8 s
   * - ``drained_reset`` (95)
     - prove, abc pdr
     - PASS
     - 5 s
   * -
     - cover
     - a drained line, and a core reset that meets it, step 15
     - 22 s
   * -
     - planted, value kept through a reset
     - FAIL at step 5, as required
     - 8 s
   * - ``linearizer_pairing`` (92)
     - prove and cover
     - PASS, cover at step 47
     - 10 s and 4 s
   * - tracker proof (11)
     - ports, tracker under the entry fact, entry fact and its cover
     - PROVED EQUIVALENT at the ports of saft
     - 45 s, 20 s, 14 s and 37 s
   * -
     - self-test without the entry fact
     - NOT EQUIVALENT, as required
     - 11 s and 36 s
   * -
     - self-test on the planted tracker mutant
     - NOT EQUIVALENT at the ports and under the entry fact, as required
     - 21 s, 925 s and 25 s

The whole run printed::

    mutant_proof: window_busy planted: running, FAIL expected
    mutant_proof:   failed assertion saft._witness_.assert_7338 at window_busy_check.sv:80.5-80.80 step 52
    mutant_proof: window_busy planted: FAIL after 12 s
    mutant_proof: RESULT tracker_flush_mutant.patch: PROVED EQUIVALENT at the ports of saft, from the entry fact and the tracker under it
    mutant_proof: self-test PASS: the planted mutant is shown to differ
    mutant_proof: PASS after 1240 s

In the planted task of 20 the first word of a scan reaches the window writer
52 steps after the reset. It is pending with no scan open for the one cycle
in which it is granted. The engine is idle and no pixel is held, so once the
linearizer and the capture buffer are taken out of the front term,
STATUS.ACTIVE reads 1 with the term and 0 without it.

Most of the time went to the planted tracker mutant. ``abc pdr`` took 925 s
to find its difference under the entry fact, where it took 73 s on the RTL
of version 1.4 in a check run alongside, although ``lateral_tracker.sv`` is
the same in both. Within its limit of 1,500 s the script then takes the
trace from the bounded search, so the result stands, but the run time
depends on the solver.

The runs before the lemmas failed or gave no answer, and they count as
failed:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - ``abc pdr`` on the whole block, both clocks free
     - no answer after 8 minutes, stopped
   * - the same with the linearizer's inputs, the capture buffer and the image data cut
     - no answer after 5 minutes, stopped
   * - the same with three lemmas on the pending word and the idle linearizer
     - one lemma proved, no answer on the rest after 5 minutes, stopped
   * - ``abc pdr`` on the single-clock model, with and without those lemmas
     - no answer after 6 minutes, stopped
   * - k-induction of the linearizer lemmas on ``depth_linearizer`` alone
     - the induction step failed four times, on the words still being
       formed, on a 3-bit overflow of the slot sum, and on ``depth`` in SETUP
       and in DRAIN, and each was fixed by a lemma before it passed

The release commit e94f11a holds the jobs and scripts as they stand after
these changes, and ``make mutant-proof`` on a working tree with its RTL,
scripts and proof files passed every job there in one run, the tracker proof
included (``mutant_proof: self-test PASS: the planted mutant is shown to
differ`` and ``mutant_proof: PASS after 791 s``).

Not checked
-----------

The proofs cover the functional and self-test modes at the RTL. Several of
their facts are read from the RTL and not checked by a tool:
``window_busy`` is read only by ``back_active``, which only the read value of
STATUS takes, ``write_data`` drives only ``din0`` of the eight banks, and
``line_drained`` is read only by the window writer. That a macro takes
``din0`` only at an edge with ``csb0`` and ``web0`` low is a property of the
SRAM model and of the kit's view, not of the RTL. The job for 20 models the
asynchronous resets at the clock edge (``async2sync``). With ``test_mode``
high the reset pin bypasses the synchronizer, and the mutant of 95 can then
keep a 1 for one cycle after a reset. That case is outside the sign-off
modes and was not proved harmless. The job for 92 has no planted task, so
``make mutant-proof`` does not show it failing on a bad input. The sign-off check judges a mutant by its
own analysis, so it will still count these three as survivors.
