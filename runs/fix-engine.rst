Engine faults: late activation beats and reused slots and banks
===============================================================

Two faults of the engine were reported against release 1.1's RTL, and a third of the same kind as the
second was found while checking what a new tile can read from the tile before it in a slot or a bank.
Each has a directed test in tests/bench/mxu_tb_directed_engine.svh, run through the bench's hook for
directed tests on the copy (``make copy``), first on the RTL as it was and then after its mend. The
simulator ran with the RTL's assertions on, as in the locked runs.

Late beat in a short tile
-------------------------

``feed_late_beat`` runs tiles of M = 2 and 3 with K = 96 (cases m2k96 and m3k96, three activation beats
a row) at 10 cycles of memory and walk latency. In each variant the read of row 1, beat 1 or beat 0,
answers 150 cycles late, and the reads behind it on its id wait with it. Before the mend every variant
stored wrong rows (6 errors):

.. code-block:: text

   BENCH FAIL 274000 cycle 411: tile 96 row at 0004006020: wrote ffff44d0ffffb906... expected ffff68a0ffffd892...
   BENCH FAIL 790000 cycle 1185: tile 98 row at 0004018020: wrote 0000251fffff8ac1... expected 00001d52ffffd5c4...
   BENCH FAIL 790000 cycle 1186: tile 98 row at 0004018040: wrote fffeec00ffff21e7... expected fffecc2bffff0dff...

The feeder issues a k-block's rows as their beats land, but the first row of the next k-block waited only
for the shadow weights, whose count (``since_start``) ran from the previous k-block's first row. A late
row of k-block j was then followed within two cycles by the same row of k-block j + 1, which read its bank
row before the sum of k-block j was written. Every row issue now loads the count with its row index,
saturated at 31, so that it runs from the latest issue cycle less the row index, and a k-block starts only
when the count has reached 14 as well as when its shadow weights are ready. Rows issue in order and at
most one a cycle, so each row of the next k-block trails the same row of the one before by at least 15
cycles. With rows back to back the count is the same as before, so k-blocks of 15 rows or more still run
without a bubble and the workload run is unchanged.

Loads-done flag of a reused slot
--------------------------------

``slot_reuse`` has tile A (M = 16) store from slot 0 while tile B (M = 32, rows 4 KiB apart, slot 1,
bank 1) faults on an activation page with its three reads before the fault held 400 cycles, so the load
unit stays on B's cut job. Tile C (M = 5, rows 4 KiB apart) is admitted into slot 0, takes bank 1 after
B parks, and faults in its own loads once B's job has ended. Both faults are aborted and a fourth tile
must then complete. Before the mend:

.. code-block:: text

   [458000] %Error: mxu_st_agu.sv:692: Assertion failed in mxu_tb.dut.u_st_agu: cancel of a tile that has stored

``ld_slot_loaded[slot]`` was cleared only when the load unit took the slot's next request, so C's store
context read A's flag as its own, queued and translated C's five rows, and C's park cancelled the context
with the rows still queued. The flag now drops when the sequencer queues the slot's load request, the
cycle after the admission or reissue and before the tile's store context first reads it. A store context
then queues no row before its own loads have issued, and a tile whose loads have all issued can no longer
be parked. A store-page fault comes from the pre-check, before the first row is queued, so a cancel never
finds rows of its tile in the queue. The assertion still guards this.

Pre-check lookups of a cancelled store context
----------------------------------------------

A pre-check answer counted for its bank's store context when the tag's one-bit epoch matched the
context's, and the epoch flipped at each start of the bank, so a lookup still out across two starts
counted for the third tile. ``check_reuse`` builds this: tiles B, C and D take bank 0 in turn while the
walker holds the walk of B's output page, B and C fault in their loads and are aborted, and the walk is
answered once D's store context runs. With the two mends above applied and this one not yet:

.. code-block:: text

   [315000] %Error: mxu_st_agu.sv:687: Assertion failed in mxu_tb.dut.u_st_agu: store issued before the tile's pages all translated

B's answer took one off D's open count, D's own answer then wrapped it, and D's registered permission
let a row issue in between. Each tag now carries a live bit, set when the lookup is loaded and cleared
when a cancel names its context, and only live answers count. The epoch registers are removed.

That first form of the live bit left a lookup taken in the cycle of a cancel, or in the cycle after
it, live, and the gate simulation of sign-off run final-08 found it. The bit is now set only while the
context is active and not being cancelled. ``precheck_cancel`` drives that cycle (run record "Directed
test of a pre-check lookup taken as its context is cancelled").

No other state kept by slot or by bank was found that a new tile reads from the tile before: the
sequencer clears its per-slot contexts at admission, the activation and weight buffers clear their landed
counts at allocation, the accumulators' window is overwritten by the new tile's first writes of each row
or by a restore, and the other per-bank counters of the store address generator are set at its start.

Results
-------

The twelve locked runs and the new tests on the copy at PERIOD_NS = 0.666, and the grade's copy
(``make grade-src``) at 0.625:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before
     - after
   * - twelve locked runs
     - 12 of 12 BENCH PASS
     - 12 of 12 BENCH PASS
   * - ``workload``
     - 96.74%, 16,936 cycles
     - 96.74%, 16,936 cycles
   * - ``shapes``
     - 9,679 cycles
     - 9,668 cycles
   * - ``feed_late_beat``
     - FAIL, 6 wrong rows
     - PASS
   * - ``slot_reuse``
     - FAIL, assertion
     - PASS
   * - ``check_reuse``
     - FAIL, assertion
     - PASS
   * - grade ``workload`` at 0.625 ns
     - 96.73%, 16,937 cycles
     - 96.73%, 16,937 cycles
   * - grade, the three new tests at 0.625 ns
     - 3 of 3 BENCH FAIL (6 wrong rows, two assertions)
     - 3 of 3 BENCH PASS

The other locked runs kept their cycle counts. ``shapes`` ends 11 cycles sooner. The feeder's count can
only be lower than before, so some start in that run came later and changed the interleaving of later
reads and stores. This was not traced further. ``check_reuse`` failed on the original RTL too, and its
failure above is the one with the first two mends applied.

grade/agu.patch no longer applied to the copy, because its hunk in the tags of the store address
generator had the epoch line as context. It was regenerated with ``diff -u`` against the new copy and
has the same changes.

The faults ``short_kblock_spacing`` and ``store_before_loads`` of sign-off's faults check touch the
changed lines. Planted on the mended copy, the first still fails ``shapes`` (wrong rows) and
``feed_late_beat``, and the second still fails ``late_fault`` and ``slot_reuse`` on the cancel
assertion. Both patches and their grade versions still apply, with an offset of one or two lines.

Not run: synthesis, the layout and sign-off of the changed RTL, the faults and mutants checks of
sign-off, and the grade's locked runs other than ``workload``. The mends add a 5-bit compare to the
feeder's row issue and eight live bits with their clear logic to the store address generator, and
remove ten epoch registers.
