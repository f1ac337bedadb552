Review cases against faulted RTL
================================

The six cases of the second design review (SR-1 to SR-6) each have a directed bench test. Each test was
made to reproduce its case exactly, run on the RTL as it stands, and then run on a copy of the RTL with one
fault that brings the case back. The simulator ran with assertions off, so a fault counts as caught only
when the test's own checks report it. ``make bench-faults`` patches each copy with
tests/cases/rtl_faults.py into ``$(CHECK_DIR)/bench_faults/FAULT``, runs the clean tests first and then
every fault and test pair, and fails unless every clean run ends in BENCH PASS and every faulted run in
BENCH FAIL. A crash, a time-out (900 s) or a log without a verdict fails it. ``make bench-faults-clean``
runs the clean half alone. The six earlier faults of ``review_cases`` were added to the same target, each
with a test that catches it.

Changes to the tests
--------------------

``slots`` (SR-1) now checks, 3,000 cycles after tiles 31 and 32 have filled both save slots, that tile 33 was
taken at the descriptor port, that every page of it has translated, and that it has read nothing. Only the
missing slot then holds it back. The reissues and the completion of all three tiles were already checked.

``registers`` (SR-2) has two new parts. In the first, tile 67 (barrier set) waits behind tile 66 while the
walker holds the walk of its output page. The host sets ``CTRL.stop``, waits for ``STATUS.stopped``, moves
the page to a new frame, writes ``TLB_INV`` for it, and only 60 cycles later lets the walker answer, with the
frame that it read at the request. The walk must be dropped and walked again, so the page is walked twice,
the old frame keeps its pattern and the new frame holds the result. The walker model has a per-page
option for this answer. In the second part, three tiles run at 300 cycles of memory latency, and an unused
page is invalidated once at least 8 reads and 8 writes are outstanding. When ``inv_busy`` reads 0, every
read (per ``arid``) and write that the memory had accepted before the command must have had its response.
The command met 30 activation reads, 14 weight reads and 8 writes outstanding.

``reset_engine`` (SR-6) now fails unless the tile that faults after ``rst_n`` fills the same slot with the
same ``seq`` as the tile before the reset, so only ``EPOCH`` tells the stale abort apart. ``late_fault``
(SR-3) and ``shapes`` (SR-5) were already the exact cases and are unchanged.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 14 16

   * - case
     - fault
     - patch
     - test
     - first failure
   * - SR-1
     - ``admit_without_slot``
     - admission without ``slot_busy != 2'b11`` (mxu_seq.sv)
     - ``slots``
     - tile 32 never fills its slot, tile 33 reads 288 beats
   * - SR-2
     - ``inv_keeps_walks``
     - a busy walk is not marked stale by an invalidation (mxu_tlb.sv)
     - ``registers``
     - store to the old frame, page walked once
   * - SR-2
     - ``inv_skips_drain``
     - the invalidation ends without waiting for the AXI drain (mxu_tlb.sv)
     - ``registers``
     - ``inv_busy`` fell with 30 reads of id 0 unanswered
   * - SR-3
     - ``store_before_loads``
     - store permission without ``ctx_loaded`` (mxu_st_agu.sv)
     - ``late_fault``
     - first store of tile 51 before row 100's page translated, stores after the abort
   * - SR-4
     - ``barrier_ignored``
     - admission ignores the barrier bit (mxu_seq.sv)
     - ``slots``
     - tile 35 reads before tile 34 finished
   * - SR-5
     - ``short_kblock_spacing``
     - the next weight load may start right after a k-block start (mxu_feed.sv), 9 cycles between starts
     - ``shapes``
     - wrong sums in 10 of 13 tiles, every row of M = 8, K = 24
   * - SR-6
     - ``command_ignores_epoch``
     - ``EPOCH`` dropped from the command check (mxu_csr.sv)
     - ``reset_engine``, ``review_cases``
     - stale abort accepted
   * - earlier
     - ``save_keeps_bank``, ``release_by_tag``, ``command_ignores_full``, ``walk_match_id_only``,
       ``short_walk_hold``
     - as before
     - ``review_cases``
     - each caught by its own case

The review named ``KB_SPACING = N`` as the SR-5 fault. That constant is read only by the spacing assertion
in mxu_feed.sv, so with assertions off the fault changes nothing and no test can catch it. The spacing
itself comes from the weight load rule (``since_start >= N - 2``), and the fault above changes that rule
instead. With assertions on, the spacing assertion fires on it as well.

Results
-------

The stale-walk check of ``registers`` (below) failed on the RTL of the freeze. After the TLB change
below, ``make bench-faults`` (CHECK_DIR=build/targets, about 1 minute for all 20 runs) printed:

.. code-block:: text

   bench_clean rtl test=late_fault 1 s: BENCH PASS, limit BENCH PASS PASS
   bench_clean rtl test=registers 2 s: BENCH PASS, limit BENCH PASS PASS
   bench_clean rtl test=reset_engine 3 s: BENCH PASS, limit BENCH PASS PASS
   bench_clean rtl test=review_cases 4 s: BENCH PASS, limit BENCH PASS PASS
   bench_clean rtl test=shapes 2 s: BENCH PASS, limit BENCH PASS PASS
   bench_clean rtl test=slots 1 s: BENCH PASS, limit BENCH PASS PASS
   bench_fault admit_without_slot test=slots 4 s: BENCH FAIL (tile 50 never filled a save slot), limit BENCH FAIL PASS
   bench_fault inv_keeps_walks test=registers 2 s: BENCH FAIL (stale walk: inv_busy fell 56 cycles after the command, the stale walk answered after 406), limit BENCH FAIL PASS
   bench_fault inv_skips_drain test=registers 1 s: BENCH FAIL (inv drain: inv_busy fell with 30 reads of id 0 from before the command unanswered), limit BENCH FAIL PASS
   bench_fault inv_skips_stale_walks test=registers 1 s: BENCH FAIL (stale walk: inv_busy fell 56 cycles after the command, the stale walk answered after 406), limit BENCH FAIL PASS
   bench_fault store_before_loads test=late_fault 2 s: BENCH FAIL (write of tile 81 in state 4), limit BENCH FAIL PASS
   bench_fault barrier_ignored test=slots 1 s: BENCH FAIL (tile 53 read 00040db000 before earlier tile 52 finished), limit BENCH FAIL PASS
   bench_fault short_kblock_spacing test=shapes 1 s: BENCH FAIL (tile 1 row at 0004006000: wrote 00003989ffffc9fa...), limit BENCH FAIL PASS
   bench_fault command_ignores_epoch test=reset_engine 3 s: BENCH FAIL (abort from before the engine reset: command verdict 1, the model gives 0), limit BENCH FAIL PASS
   bench_fault command_ignores_epoch test=review_cases 4 s: BENCH FAIL (command across reset: reissue with the old epoch accepted), limit BENCH FAIL PASS
   bench_fault save_keeps_bank test=review_cases 5 s: BENCH FAIL (STATUS.busy still set after 20 reads), limit BENCH FAIL PASS
   bench_fault release_by_tag test=review_cases 8 s: BENCH FAIL (tile 197 never filled a save slot), limit BENCH FAIL PASS
   bench_fault command_ignores_full test=review_cases 8 s: BENCH FAIL (second command 2 at distance 5: cmd_err not set), limit BENCH FAIL PASS
   bench_fault walk_match_id_only test=review_cases 4 s: BENCH FAIL (read of 0004516000 before its page translated), limit BENCH FAIL PASS
   bench_fault short_walk_hold test=review_cases 4 s: BENCH FAIL (fill racing a lookup at offset 1: 2 walks of the shared activation page, 1 of weights), limit BENCH FAIL PASS

The tags in the bench's messages are decimal (50 is tile 32, 81 is tile 51). The target was also seen to
fail on a pair whose test does not catch the fault (``inv_keeps_walks`` with ``slots``), on a misspelled
test name, on runs cut by a 1 s time-out, and on a clean run that fails.

tb/run_bench.sh (BUILD_DIR=build/bench, JOBS=4) built the bench and ran all thirteen runs on the RTL of
the TLB change. Every run ended in BENCH PASS, with the workload at 96.74% MAC utilization as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault and test
     - bench before
     - bench after
   * - ``admit_without_slot``, ``slots``
     - caught (tile 32 never fills)
     - caught, also by the tile 33 read check
   * - ``inv_keeps_walks``, ``registers``
     - passes
     - caught
   * - ``inv_skips_drain``, ``registers``
     - passes
     - caught
   * - ``store_before_loads``, ``late_fault``
     - caught
     - caught
   * - ``barrier_ignored``, ``slots``
     - caught
     - caught
   * - ``KB_SPACING = N``, ``shapes``
     - passes (no effect without assertions)
     - not used
   * - ``short_kblock_spacing``, ``shapes``
     - caught
     - caught
   * - ``command_ignores_epoch``, ``reset_engine``
     - caught
     - caught

Invalidation waits for stale walks
----------------------------------

The interface specification states that ``inv_busy`` falls only after the stale walks have answered, so
that a host knows no walk of the old mapping is still out at the walker. The RTL of the freeze ended the
invalidation when the AXI drain was done. A run that held the stale walk for 400 cycles failed on that
RTL:

.. code-block:: text

   BENCH FAIL 869000 cycle 1305: stale walk: inv_busy fell 56 cycles after the command, the stale walk answered after 406

The engine still dropped the stale answer and walked the page again, so no access used the old frame.
The TLB now leaves its drain state only when no stale walk is outstanding, and the run passes. The
check first stood as a thirteenth bench run, ``inv_wait``, which sign-off refuses (at most 12 runs), so
the remap case of ``registers`` now holds the stale walk for 400 cycles and makes the same check. The
fault ``inv_skips_stale_walks`` takes the condition out again and ``registers`` catches it.

The RTL marks every walk in flight stale on a one-page invalidation, where the plan named only the walks of
the matching page. That costs one more walk for each walk in flight and needs no comparison of 16 VPNs,
so the specification now states it that way.
