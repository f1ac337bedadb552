Register block faults 3, 5 and 6
================================

Three faults of the register block were mended in ``mxu_csr``, ``mxu_csr_event`` and
``mxu_csr_snapshot``, each after a directed test of the bench's copy had shown it. The tests stand
in ``tests/bench/mxu_tb_directed_csr.svh`` and run through the copy's hook for test names that the
locked bench does not know. Every run below is the bench in Verilator (``tb/run_bench.sh`` on
``make copy``) at the engine period of release 1.1, 0.666 ns, unless a grade run is named.

Fault 3: two bus errors close together are lost
-----------------------------------------------

``bus_err_pair`` answers the weight read and the activation read of an M = 1, K = 1 tile (case
``m1k1``) with SLVERR, then with DECERR, with 0 to 7 idle ``clk`` cycles between the two beats, and
reads STATUS after the tile. ``late_fault_pair`` drops two store rows of one tile with 0 to 7 cycles
between them: after the tile's first store the memory holds the writes, the pages of rows 20 and 21
are unmapped and the TLB is invalidated, and the two fault answers of the walker are released on
chosen cycles. Each test checks on the ports that the beats or answers came with the gap it asked
for.

Before the mend, 10 of the 16 pairs and 3 of the 8 late faults left no trace::

   BENCH FAIL 141000 cycle 212: SLVERR pair 0 cycles apart: STATUS 00000001 after the tile, bus_err clear
   BENCH FAIL 141000 cycle 212: SLVERR pair 0 cycles apart: irq low after the tile
   BENCH FAIL 371000 cycle 557: late_fault pair 0 cycles apart: STATUS 00000001 after the tile, late_fault clear

Each event crossed as a toggle of one flop, so two toggles within the ``hclk`` side's sampling put it
back before it was seen. The event now crosses as a four-phase request and acknowledge, each through
a two-stage synchronizer, and an event that comes while a request is open waits in a pending flop
and is sent after the acknowledge has fallen. An engine reset only lowers the request, so the mask
of ``engine_reset`` and the extra compare stage went away. The flops ``u_bus_err_event.toggle`` and
``u_late_fault_event.toggle`` of the crossing list are replaced by ``request`` (``clk`` to ``hclk``)
and ``acknowledge`` (``hclk`` to ``clk``) of each instance.

``late_fault_pair`` starts every round from an engine reset. An invalidation written while the store
entry pointer of the AXI port has wrapped never completes (fault 4 of the AXI port, mended on its
own branch), and without the reset the second round hung on it.

Fault 5: stopped reads 1 from before the last CTRL write
--------------------------------------------------------

``stopped_after_ctrl`` clears ``CTRL.stop`` and sets it again three ``hclk`` cycles later, offers a
descriptor with the second write, and reads STATUS three cycles after it, then back to back until
the tile has stored. It runs at 12 waits of 0 to 11 cycles, which move the sequence against the
snapshot handshake. ``stopped_after_reissue`` reissues a tile saved by a load fault while the engine
is stopped, which the engine runs, and reads STATUS from the cycle after the command. Before the
mend 8 of the 12 offsets and all 4 reissues failed::

   BENCH FAIL 76000 cycle 114: stop written again after 0 cycles of wait: STATUS 00000003 three cycles after the stop, tile 192 admitted
   BENCH FAIL 189000 cycle 283: reissue while stopped after 0 cycles of wait: STATUS 00000002 on read 0, tile 192 still running

``stopped`` came from the snapshot, which is refreshed about every 20 ns, with nothing tying it to
the host's last write. A two-bit count like the invalidation's ``inv_wait`` now holds it at 0 from a
``CTRL`` write until two snapshots have completed, and from a slot command until two snapshots after
its answer, and ``stopped`` also needs ``CTRL.stop`` set. In a probe of 40 offsets, ``stopped``
was read as 1 at most 45 ns after a ``CTRL`` write that stopped an idle engine, the read's own two
cycles included. Of the other fields that a host polls after its own write, ``inv_busy`` already had
the guard, ``busy`` changes only when the engine does, and ``SLOT_STATUS`` after a slot command can
only read as not yet carried out.

Fault 6: the engine's state reads 0 after hresetn alone
-------------------------------------------------------

``host_reset_state`` fills slot 0 with a tile whose weight page is unmapped, keeps a second tile
storing with write responses 600 cycles late, and opens an invalidation of an unused page that waits
for those writes. It asserts ``hresetn`` for 1 to 10 ``hclk`` cycles, at odd lengths after the
invalidation has been answered and at even lengths while the answer is crossing back, and reads
STATUS and ``SLOT_STATUS(0)`` back to back from the first cycle after the release while it watches
``irq`` on every cycle. Before the mend every length failed::

   BENCH FAIL 421000 cycle 633: hresetn for 1 cycles: STATUS 00000000 on read 0 after the release
   BENCH FAIL 426000 cycle 640: hresetn for 1 cycles: SLOT_STATUS(0) 00000000 on read 0 after the release, expected 00000101
   BENCH FAIL 476000 cycle 715: hresetn for 1 cycles: irq low after the release with slot 0 full

``hresetn`` cleared the snapshot copy and restarted its handshake, reset the ``busy`` synchronizer
and cleared ``inv_wait``. The snapshot's request now follows its handshake through ``hresetn`` and
the copy is cleared only by an engine reset, the ``busy`` synchronizer has no reset, and an
invalidation open at ``hresetn`` keeps ``inv_busy`` at 1 until two snapshots after the release.
The four-state reset simulation of the RTL (``xcheck_tb``) still finds none of the 11 control
outputs unknown.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - before
     - after
   * - ``bus_err_pair``
     - FAIL, 10 of 16 pairs lost
     - PASS
   * - ``late_fault_pair``
     - FAIL, gaps 0 to 2 lost
     - PASS
   * - ``stopped_after_ctrl``
     - FAIL, 8 of 12 offsets
     - PASS
   * - ``stopped_after_reissue``
     - FAIL, 4 of 4
     - PASS
   * - ``host_reset_state``
     - FAIL, 10 of 10 lengths
     - PASS
   * - the twelve locked runs at 0.666 ns
     - 12 PASS
     - 12 PASS, every cycle count unchanged
   * - workload MAC utilization at 0.666 ns
     - 96.74%
     - 96.74%
   * - grade ``mxu_1g6`` at 0.625 ns, the five directed runs
     - FAIL, all five (run in the four-state simulator, not in Verilator)
     - PASS, all five
   * - grade workload MAC utilization at 0.625 ns
     -
     - 96.73%

The grade's patches apply to the mended copy unchanged. On the grade's copy before the mend the pair
tests lost the event up to 5 cycles apart (bus errors at gaps 0, 1, 3, 4 and 5, late faults at 0 to
2, 4 and 5). No layout, synthesis or sign-off was run for this change, and sign-off's crossing list
still names the two toggles.
