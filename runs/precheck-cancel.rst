Directed test of a pre-check lookup taken as its context is cancelled
====================================================================

The first version of the live bit in the store address generator set a pre-check lookup live whenever
it was loaded, and a cancel cleared only the lookups already out. The pre-check of a context stops in
the cycle after the context goes inactive, so it can load a lookup in the cycle of the cancel and in
the cycle after it. Those lookups stayed live, and their answers counted against the open lookups of
the next tile in that bank. The gate simulation of sign-off run final-08 found this with two seeds of
``reset_host``, and ``check_reuse`` does not reach that cycle (run record "Sign-off run final-08 of the
mended block", section "Gate simulation"). The lookup is now live only while its context is active and
not being cancelled. The directed test ``precheck_cancel`` drives that cycle, and the fault
``revert_precheck_live`` puts the first version back.

Stimulus
--------

Each of the two rounds of ``precheck_cancel`` runs three tiles with a walk latency of 4 cycles, walks
answered in order:

- a tile with 32 output rows 4 KiB apart leaves the output pages of tile A's first 30 rows in the TLB;
- tile A (M = 128, K = 8, one output page a row) faults on its first activation page. Its pre-check
  hits at about one lookup a cycle, and the walks of its pages from row 30 on are held. The park
  releases bank 0 in cycle 516 while the pre-check loads the lookups of rows 30 and 31 (cycles 516
  and 517);
- tile B (M = 8, K = 24) starts in bank 0 in cycle 518 with its output pages unmapped and their walks
  held. Its lookups queue behind A's at the TLB's store port.

A hundred cycles after B's first read the walks of A's pages are let go, and 50 cycles later B's. B
must then fault on its store page. Its slot is full with kind 1, resume 32, ``SLOT_VA`` in the page of
its first row and ``irq`` high, ``STATUS.late_fault`` reads 0 and no write of B has been issued. Both
tiles are then mapped and reissued, and the scoreboard checks every stored row. Over both rounds
``TILES_DONE`` must count six tiles.

B's rows lie on one page in the first round and across a page boundary in the second, because a stray
answer shows only when it takes B's count of open lookups to zero while B's own walks are held. With
one lookup of B the count passes zero for a cycle, and with two it stays at zero. The store permission
in that window lets B queue rows whose store lookups join B's held walk, and when that walk faults, the
rows are dropped as late faults.

The first tile's fault is on a load page, not a store page. A faulting pre-check answer stops the
pre-check in the next cycle, and a store-page fault cancels the context only after the tile has
computed and its save has ended, so no pre-check of that context is running at that cancel. A cancel
that meets a running pre-check comes from the park of a tile whose loads fault, as in ``reset_host``.

Results
-------

The test was run through the fault's command (``-O0``, one build job) on a fresh copy, then with
``tests/faults/revert_precheck_live.patch`` applied to the copy. On the planted fault:

.. code-block:: text

   precheck_cancel BENCH FAIL    0.5 s
       FIGURE cycles 2652
   BENCH FAIL 556000 cycle 835: tile 121 set STATUS.late_fault: a row was queued before its own pre-check answered
   BENCH FAIL 1389000 cycle 2085: tile 124 set STATUS.late_fault: a row was queued before its own pre-check answered
   BENCH FAIL 2 errors in test precheck_cancel

In the first round B's count went from 1 to 0 and to 15 on A's two answers, in the second from 2 to 0,
where it stayed for 48 cycles until B's own answers. With the current RTL both answers are discarded,
B's count stays at 1 and 2, and the test passes:

.. code-block:: text

   precheck_cancel BENCH PASS    0.5 s
       FIGURE cycles 2649

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - ``precheck_cancel``
     - ``check_reuse``
   * - current
     - PASS, 2,649 cycles
     - PASS
   * - with ``revert_precheck_live``
     - FAIL, ``late_fault`` in both rounds
     - PASS
   * - release 1.1 with ECO 1's RTL change
     - PASS
     - FAIL

Release 1.1 passes because its epoch changed at B's start, so A's answers did not match B's context.

The fault's command took 63.5 s on the current RTL (exit 0) and 60.0 s with the patch (exit 1), almost
all of it the build. ``make directed`` with two build jobs took 53 s and passed all ten tests.

On copies with the first held row moved, the current RTL passed for every row from 16 to 40. The
planted fault was caught for rows 26 to 36 (in both rounds for 29 to 31) and missed for 25 and below
and for 40, where the pre-check waits at the TLB's store port when the cancel comes and loads nothing
in those two cycles. Simulator seeds 1, 2, 3, 5, 7 and 11 gave the same results.

Not run: sign-off's faults check (the entry's command was run by hand), the test in gate simulation,
on the 1.6 GHz grade's copy and in the four-state simulator. The test depends on the cycle of the
cancel, so a change to the load path's or the TLB's latency can move it out of the window above.
