1.6 GHz grade on the mended sources
===================================

The grade ``mxu_1g6`` is built from the block's copy with one patch for each class of timing change
(``GRADE_PATCHES``). Up to commit bce154c a first patch, ``before_mends.patch``, took the copy back to
the RTL of release 1.1, so the grade carried the seven faults mended after that release. Commit
bce154c added an eighth mend, in which a beat staged in the weight or activation buffer counts as
outstanding (``mxu_wbuf``, ``mxu_abuf``, ``mxu_axi``, ``mxu_ld_agu``, ``mxu.sv``). From that commit on,
``make grade-src`` stopped on ``buffers.patch``, whose hunks in ``mxu_wbuf`` and ``mxu_abuf`` remove
lines next to the mend's. ``before_mends.patch`` is now gone, and the class patches apply to the
present copy with all eight mends in. The grade's layout ``1g6-f15`` was built from the sources of the
commit before bce154c.

Rebase
------

The class patches were applied in order to the copy of release 1.1, and each step was carried onto the
present copy by a three-way merge. Each new patch is the difference between two steps of the new
chain, so every patch still holds its own class only.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - patch
     - change
   * - ``period``, ``array``, ``tlb``
     - none
   * - ``agu``
     - Offsets, and one line. Release 1.1 wrote each lookup's context and epoch into the tag registers,
       where the mended RTL writes ``lookup_ctx``, which the pre-check's live bit also reads. The patch
       keeps that line and narrows only the address to bits 47:5. The registered start addresses,
       queue head and translation head leave the live bits, the slot's loaded flag and the end of a
       faulted load job as the mends set them. ``group_end`` takes ``job_end`` of a job that did not
       fault, which the eighth mend does not change.
   * - ``mbist``
     - offsets in ``mxu.sv``
   * - ``buffers``
     - Both buffers keep ``head_valid`` as ``count != 0`` and the mend's ``wbuf_staged`` and
       ``abuf_staged`` on it. The registered heads and write selects leave the staging count and the
       landed counts as they were, so a beat is staged until the pop that counts it in ``landed``.
   * - ``reset_gate``
     - Offsets. The AXI port's reset gate changes ``m_axi_bready`` and the gate input of ``u_axi``, and
       none of the mends' logic (``act_idle``, ``wgt_idle``, the drain count).

Every line that the mends add to the copy (144) is in the grade's sources, and none of the 69 lines
that they remove comes back. Sign-off's crossing list of the grade names the event handshakes'
``request`` and ``acknowledge`` again, as the block's does. The locked bench passes at 625 ps
(``signoff run signoff/mxu_1g6.toml --only lock,design,bench``: lock 3 of 3, design 14 of 14, bench
17 of 17, MAC utilization 96.73%).

Directed tests
--------------

``make grade-directed`` runs ``DIRECTED_TESTS`` on the grade's copy at its period, built without
optimization in its own folder (``build/directed-1g6-O0`` of the copy), and CI's function branch runs
it after ``make directed``. At bce154c the grade's patches no longer apply, so the column "before" is
taken on the sources that ``make grade-src`` gave up to that commit: the copy of 9bb4c2e with
``before_mends.patch`` and the class patches, which are the sources of ``1g6-f15``. Both columns use the
directed tests with the correction of ``crossing_bounds`` below.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - test
     - before (sources of ``1g6-f15``)
     - rebased
   * - ``feed_late_beat``
     - FAIL, tile 96 writes wrong rows
     - PASS
   * - ``slot_reuse``
     - FAIL, assertion "cancel of a tile that has stored"
     - PASS
   * - ``check_reuse``
     - FAIL, assertion "store issued before the tile's pages all translated"
     - PASS
   * - ``precheck_cancel``
     - PASS
     - PASS
   * - ``inv_drain_wrap``
     - FAIL, ``inv_busy`` fell with 10 writes unanswered
     - PASS
   * - ``bus_err_pair``
     - FAIL, ``bus_err`` clear after the tile
     - PASS
   * - ``late_fault_pair``
     - FAIL, ``late_fault`` clear after the tile
     - PASS
   * - ``stopped_after_ctrl``
     - FAIL, ``STATUS`` 3 three cycles after the stop
     - PASS
   * - ``stopped_after_reissue``
     - FAIL, ``STATUS`` 2 on the first read, tile still running
     - PASS
   * - ``host_reset_state``
     - FAIL, ``STATUS`` 0 on the first read after the release
     - PASS
   * - ``crossing_bounds``
     - FAIL, 19 of 32 trials of ``STATUS.stopped`` after the engine's stopped state show no change
     - PASS

``precheck_cancel`` passes on the old sources because the fault that it catches came with the first
version of the store address generator's live bit, which release 1.1 does not have. The eighth mend's
directed tests are not in ``DIRECTED_TESTS`` at this commit, so the eighth mend is checked on the grade
only by reading, and the grade's fault list has no fault for it.

The first run of ``crossing_bounds`` on the rebased grade stopped on its watchdog:

.. code-block:: text

   BENCH FAIL 64244000 cycle 102625: tile 128 not done after 20000 cycles (state 2, 23 of 23 rows written)

The block's copy at 0.625 ns stopped the same way (tiles 128, 133 and 137) and passes at 0.666 ns. The
bench marks a tile done only at a write response that brings its count to the tile's rows. The
late-fault trials lowered a tile's rows from 24 to 23 after the status reads, and at 625 ps all 23
responses had come by then (1 to 3 were still out at 666 ps). The count now drops when the walker's
fault answer for row 20 is seen, before rows 21 to 23 are issued. The test then passes on the block at
666 ps and on the grade at 625 ps, and still misses three bounds on the block with ``slow_snapshot``.

The test places three engine changes at port events plus 7, 4 and 3 ``clk`` cycles, taken on the
block. A scratch copy of the grade with probes on ``u_seq.eng_stopped``, ``u_tlb.inv_busy`` and
``slot_full[0]`` (not committed) gave the same cycle counts in all 88 trials. The computed times are
7, 4 and 3 ps early, because the test counts 625 ps a cycle and the bench's clock runs at 626 ps.

Faults
------

``grade/faults_rebase.py`` now reads the block's copy and ``signoff/mxu_faults.toml`` by default. Of
the 37 faults, 21 planted cleanly, 12 with offsets and 3 with fuzz (``store_before_loads``,
``walk_match_id_only``, ``gate_entry_reset``), and each changes the same lines as the block's patch.
``revert_cancel_lookups`` is rebased by hand: its last hunk meets the tag address that ``agu.patch``
narrows, and the planted store address generator equals the grade's before the mends.

.. code-block:: text

   $ signoff run signoff/mxu_1g6.toml --only faults -j 4 --out build/signoff/1g6-faults
   FAIL  faults       36 of 37 items passed, 2395 s
           fail slow_snapshot: the command exited with 0 and did not print 'crossing bound missed'

``slow_snapshot`` adds a third stage to the snapshot's acknowledge synchronizer. On the grade at 626 ps
the delays that it lengthens reach their bounds without passing them. The same sources at 666 ps miss
one, and with every synchronizer first stage forced late (scratch copy) they miss ``STATUS.stopped``
at 626 ps too. The fault can break a bound at the grade's period, but only at phases and metastable
draws that the trials do not meet. Maxima in ``hclk`` edges, with the fault:

.. list-table::
   :header-rows: 1
   :widths: 44 10 14 14 18

   * - delay
     - bound
     - 626 ps
     - 666 ps
     - 626 ps, all late
   * - ``SLOT_STATUS(0).full`` after the slot fills
     - 14
     - 13
     - **15**
     - 10
   * - ``STATUS.stopped`` after the engine's stopped state
     - 14
     - 14
     - 14
     - **15**
   * - ``STATUS.inv_busy`` after the TLB's ``inv_busy``
     - 14
     - 14
     - 14
     - 14
   * - ``STATUS.stopped`` after a ``CTRL`` write
     - 20
     - 20
     - 20
     - 20

After this record
-----------------

- ``parked_weight_stage``, the eighth mend's directed test, fails on the sources of ``1g6-f15`` at
  626 ps (4 of 40 reissue times gave wrong rows of the reissued tile) and passes on the rebased sources
  (``make grade-directed``).
- ``crossing_bounds`` now places slot fills against a snapshot update in 256 more trials (commit
  ad47604), and the grade plants ``stage_not_idle`` as its 38th fault (commit 4510b79). Sign-off run
  ``1g6-04`` caught all 38 faults, ``slow_snapshot`` among them.
- The layout on these sources is ``1g6-f18``: setup at SS stays open (run record "1.6 GHz grade laid
  out with the mends").
- The README describes the grade as it is now.
