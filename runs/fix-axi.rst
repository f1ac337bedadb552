Invalidation drain across the store pointer wrap
================================================

An invalidation could hold ``STATUS.inv_busy`` high with the engine idle and nothing open on the bus,
or let it fall while writes from before ``TLB_INV`` still waited for their responses. The directed test
``inv_drain_wrap`` (tests/bench/mxu_tb_directed_axi.svh) shows both.

Test
----

A store tile runs at 400 cycles of memory latency. The slave holds ``awready`` low for 250 cycles and
takes write data ahead of the addresses until ten stores wait, eight in the store entries and two in
the address slots. ``TLB_INV`` of an unused page is then written, and the host reads ``STATUS`` until
``inv_busy`` is 0. The test fails if it is still 1 5,000 cycles after the command, or if it falls before
every write that the slave had taken an address or a data beat of at the command has been answered.
The first hold comes after tile 0x70 (M = 24) has had eight addresses taken, so eight writes are
open besides the ten that wait. The second comes at the first store of tile 0x71 (M = 16), after the
24 stores of the first tile. Both leave the write pointer of the store entries wrapped below the address
pointer.

On the RTL before the mend (simulation log, period 0.666 ns)::

  BENCH FAIL 774000 cycle 1162: inv drain wrap, writes open: inv_busy fell with 10 writes from before TLB_INV unanswered
  BENCH FAIL 4714000 cycle 7078: inv drain wrap, writes waiting: inv_busy still 1 5004 cycles after TLB_INV, with busy 0 and 0 writes open on the bus

Cause and mend
--------------

At the command the drain loads its write count with the open writes plus the stores that wait for an
address slot, ``8'(store_wr - aw_rd)`` in mxu_axi.sv. A size cast evaluates its operand at the cast's
width, so the two 4-bit pointers were subtracted in eight bits. With ``store_wr`` wrapped below
``aw_rd`` the term read 240 plus the true count (248 for eight). With fewer than 16 writes open and
waiting together the count started between 241 and 255, and an idle engine never brought it to 0.
With 16 or more the sum wrapped past 256 and came out 16 low, so the drain ended 16 responses early.
An invalidation with the pointers unwrapped was counted correctly, which is why the first one after
reset usually passed.

The difference is now taken into a 4-bit signal, ``stores_waiting``, and widened afterwards. No register
changes, and the specification already states the behaviour that the mend restores.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - before
     - after
     - grade after (0.625 ns)
   * - ``inv_drain_wrap``
     - BENCH FAIL, 2 errors
     - BENCH PASS, 2,799 cycles
     - BENCH PASS, 2,809 cycles
   * - twelve locked runs (0.666 ns)
     - 12 of 12 pass
     - 12 of 12 pass
     - not run
   * - ``workload`` figure
     - 96.74%
     - 96.74%
     - 96.73%

After the mend ``STATUS`` reads 0 668 cycles after the first command and 691 after the second, once the
250-cycle hold and the 400-cycle response latency have passed. The grade's patches apply to the mended
copy unchanged. The grade ran only the directed test and the workload, and no layout or sign-off was
run for this change.

Audit of pointer differences
----------------------------

Verilator's lint with ``-Wall`` reports no width warning for rtl/ or for the grade's copy, so mixed widths
occur only under explicit casts. Every size cast with an operator inside and every difference or
comparison of a wrapping pointer or counter was read. The one slip is the term above.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - place
     - expression and widths
     - verdict
   * - mxu_axi.sv drain
     - ``8'(store_wr - aw_rd)``, 4-bit pointers subtracted at 8 bits
     - slip, mended
   * - mxu_axi.sv read queue
     - ``rdata_wr - rdata_rd`` into 3 bits, ``rdata_count + 3'(..) - 3'(..)``, empty and full compares of 3-bit pointers
     - correct
   * - mxu_axi.sv load jobs
     - ``job_wr != {~job_rd[2], job_rd[1:0]}`` (3 bits), ``job_wr[1:0] == 2'(e + 1)`` (constant taken mod 4)
     - correct
   * - mxu_axi.sv store entries
     - ``store_wr != aw_rd``, ``store_wr != w_rd``, ``store_free != aw_rd`` (4 bits), check ``store_wr - store_free == 4'(STORES)`` at 4 bits
     - correct
   * - mxu_axi.sv counters
     - ``reads_open``, ``act_open``, ``wgt_open``, ``writes_open`` and the drain counts, 8 bits, casts of 1-bit terms
     - correct
   * - mxu_abuf.sv, mxu_wbuf.sv
     - 2-bit ``head`` and ``tail``, 3-bit ``count``, ``2'(i) - head_row[1:0]`` into 2 bits, ``2'(head_row[1:0] + 2'(j))``
     - correct
   * - mxu_acc.sv
     - ``window_wr + 2'd1 != 2'(e)``, compared at 2 bits
     - correct
   * - mxu_tlb.sv
     - 4-bit FIFO pointers over 16 walks, 5-bit ``fifo_count`` and ``free_count`` against ``room_need`` (at most 6)
     - correct
   * - mxu_tlb_order.sv
     - ``INDEX_W'(e) - head`` into ``INDEX_W`` bits, then ``(INDEX_W+1)'(entry_offset) < count``
     - correct
   * - mxu_tlb_prefetch.sv
     - 2-bit queue pointers, 3-bit count, ``row + 8'd1 >= rows`` with ``rows`` at most 128
     - correct
   * - mxu_seq.sv
     - 2-bit queue count, ``ctx_next == head_kb_count - 6'd1`` and ``ctx_next < ctx_wkb`` (6 bits), 6-bit ``inflight``
     - correct
   * - mxu_fault.sv
     - ``fill_count == csr_cmd_seq`` (8-bit sequences, equality only), ``done_row[6:0] + 7'(mem_write_q)`` inside a concatenation
     - correct
   * - mxu_mbist.sv
     - 8-bit ``addr`` stepped up or down to its last address, 2-bit ``drain_count``
     - correct
   * - mxu_csr.sv (not edited here)
     - ``command_seq == snap_seq``, ``command_epoch == epoch``, snapshot ``seq`` compare (8 bits each), 16-bit tile count
     - correct
   * - mxu_feed.sv (not edited here)
     - 3-bit queue pointers with a full compare, ``abuf_landed > {1'b0, row_index}`` (8 bits), ``wbuf_landed >= wbeats`` (7), ``{1'b0, wread_index, wread_row} < {wread_beats, 2'b00}`` (9)
     - correct
   * - mxu_ld_agu.sv (not edited here)
     - 4-bit beat and response pointers (equality and full only), 4-bit ``lookups_open``, ``8'(wgt_beats) - 8'(wgt_first_beats)`` cast before subtracting
     - correct
   * - mxu_st_agu.sv (not edited here)
     - 4-bit tag, row, response and address pointers (equality and full only), ``landed_next > ctx_issued + 8'd1`` (at most 129), 4-bit ``credits`` and ``reads_open``
     - correct
   * - grade patches
     - abuf ``head + 2'(k)`` and ``count + 3'(push) - 3'(k)`` (used only at the taken step), acc ``5'(4'd1 << window_wr_next)`` (at most 8), TLB ``fifo_id[fifo_head + 4'd1]``, prefetch ``row + 8'd2 >= rows``, store unit ``row_rd[2:0] + 3'(row_pop)``
     - correct
