fold-2: rtl/ of version 1.7 against the RTL of version 1.6
==========================================================

Version 1.7 mends three faults of the 1.6 RTL in five units: the ingest keeps
TEMPLATE and GATE for a first beat that waits in the skid buffer, the tracker
takes them from the ingest, the AXI4-Lite slave takes a transfer only with
the valid pins high and answers from the register file's samples, the
register file keeps those samples and the new ID, and the top wires them.
This run proves with the equivalence checker, one module at a time, that
every other unit of ``rtl/`` equals its copy in ``rtl/`` of commit af8f5e3
(version 1.6). The method is that of :doc:`fold-1`, with the 1.6 commit as a
plain base, so the patch and sum checks of the 1.5 copy are gone. A unit
whose ports changed must be refused by the checker, and the top, whose ports
stayed, must differ.

``make fold`` ran at commit b11276d and passed in 34 s::

    fold: 1.6 copy: rtl/ of af8f5e3
    fold: axis_ingest ports: 22 in 1.6, 28 in 1.7, only in 1.6: none, only in 1.7: beat_gate_length beat_gate_start beat_template cfg_gate_length cfg_gate_start cfg_template
    fold: lateral_tracker ports: 18 in 1.6, 18 in 1.7, only in 1.6: cfg_gate_length cfg_gate_start cfg_template, only in 1.7: beat_gate_length beat_gate_start beat_template
    fold: axil_slave ports: 28 in 1.6, 30 in 1.7, only in 1.6: ack_toggle, only in 1.7: ack_done ack_steady req_waiting
    fold: csr ports: 32 in 1.6, 34 in 1.7, only in 1.6: ack_toggle, only in 1.7: ack_done ack_steady req_waiting
    fold: saft ports: 37 in 1.6, 37 in 1.7, only in 1.6: none, only in 1.7: none
    fold: PASS: 19 units, 0 failed, after 34 s

.. list-table::
   :header-rows: 1

   * - unit
     - verdict
   * - ``clock_gate``, ``reset_sync`` (both values of ``SYNC_ASSERT``), ``mbist_checker``, ``sram_512x32``, ``tracker_divider``, ``capture_buffer``, ``linearizer_sqrt``, ``depth_linearizer``, ``window_writer``, ``das_read_unit`` (both values of ``WRITE_PORT``), ``das_adder_tree``, ``das_engine``, ``image_output``, ``mbist_controller``
     - equal
   * - ``axis_ingest``, ``lateral_tracker``, ``axil_slave``, ``csr``
     - refused, ports changed, as listed
   * - ``saft``
     - different, as listed

With ``FOLD_OPTIONS="--plant tests/cases/fold_planted.patch"`` (a checker
that compares port 0 twice) the run fails on ``mbist_checker``,
``sram_512x32``, ``capture_buffer`` and ``window_writer``, as it must.

What the run does not show: the four units whose ports changed are refused,
not compared, so the fold says nothing of how they differ. The tracker's
change is a renaming of its three configuration inputs, which the fold does
not prove. The mends themselves are covered by the bench, the crossing check
and the planted faults (:doc:`release-1.7`).
