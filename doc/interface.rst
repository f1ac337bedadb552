Sastamala-MXU interface
=======================

The block ``mxu`` has three clock domains and five interfaces. The engine domain (``clk``) owns the descriptor, walker and AXI4 ports, the fabric domain (``hclk``) owns the AHB-Lite slave and ``irq``, and the test domain (``tck``) owns the TAP. The three clocks are asynchronous to each other. Every output of a port comes from a register in its own domain, and every input is sampled on the rising edge of its clock. The valid and ready outputs of the engine's ports also pass an AND with the synchronized engine reset. Every input of the AXI, walker and descriptor ports goes into a register before it reaches any enable, count or select, and each valid output is driven from one of two registers used in turn, so a ready input only moves a select.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - engine clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - engine reset, active low, asserted asynchronously and released through a two-stage synchronizer
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, released synchronously to ``hclk``
   * - ``tck``
     - in
     - 1
     - test clock, 50 MHz
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous, effective with ``tck`` stopped
   * - ``tms``, ``tdi``
     - in
     - 1
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - TAP output, changes on the falling edge of ``tck``, 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizers and opens every clock gate
   * - ``scan_in``
     - in
     - 17
     - chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``hclk``
   * - ``scan_out``
     - out
     - 17
     - chain outputs, stitched by the flow (0 in the RTL)

Test access port
~~~~~~~~~~~~~~~~

The TAP's controller, its 4-bit instruction register, BYPASS and IDCODE follow IEEE 1149.1. The instruction register captures 0101 in Capture-IR, and Test-Logic-Reset, entered by five ``tck`` cycles with ``tms`` high or by ``trst_n``, selects IDCODE. The block has no boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - instruction
     - opcode
     - data register between ``tdi`` and ``tdo``
   * - IDCODE
     - 0001
     - 32 bits, captures 0x1A5C_0001
   * - MBIST_CTRL
     - 1000
     - 1 bit; a 1 in it at Update-DR starts an MBIST run of all 22 macros
   * - MBIST_STATUS
     - 1001
     - 24 bits, captured in Capture-DR: ``done`` in bit 0, ``pass`` in bit 1, and a fail bit a macro in bits 23:2 (TLB ways 0 to 3, activation macros 0 to 3, weight macros 0 and 1, accumulator macros 0 to 7, save macros 0 to 3)
   * - BYPASS
     - every other opcode, 1111, 0000 and 0010 among them
     - 1 bit, captures 0

A host reads MBIST_STATUS until ``done`` is 1 and takes that word. From release 1.1 the 24 bits come from one status register in ``tck``, which loads ``pass`` and the fail bits in the same edge that sets its ``done``. The engine keeps ``pass`` and the fail bits from the end of a run until the next run ends, through ``rst_n`` and a start, and the register loads them once the synchronized ``done`` is high and no start that the TAP issued is still pending. It clears while the synchronized ``done`` is low, at the Update-DR that starts a run, in Test-Logic-Reset and on ``trst_n``, so a word with ``done`` at 0 reads all zero. Release 1.0 carries each bit through a synchronizer of its own, so there one capture can show ``done`` before the other bits, and the host reads once more after ``done`` and takes the second word. The TAP is driven with ``test_mode`` low, because test mode opens the clock gates of its shift registers. An MBIST run overwrites the buffers, accumulators and save slots, holds ``desc_ready`` low and ends with every TLB entry invalidated, so the host starts it only with ``STATUS.busy`` clear and both save slots empty. Entering Test-Logic-Reset, or asserting ``trst_n`` or ``rst_n``, stops a run and leaves ``done`` low.

Descriptor port
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - the engine takes the descriptor in this cycle when ``desc_valid`` is also high
   * - ``desc_data``
     - in
     - 256
     - the descriptor (see Descriptor)

``desc_ready`` is high when the queue of two has room, ``CTRL.stop`` is clear, no MBIST run is pending or running, and the engine is out of reset. ``desc_data`` must be stable while ``desc_valid`` is high and ``desc_ready`` low, and a source must not drop ``desc_valid`` before the transfer.

Page walker port
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``ptw_req_valid``
     - out
     - 1
     - a walk request is offered
   * - ``ptw_req_ready``
     - in
     - 1
     - the walker takes the request when both are high
   * - ``ptw_req_id``
     - out
     - 4
     - walk id, never reused while the engine considers it outstanding
   * - ``ptw_req_vpn``
     - out
     - 36
     - virtual page number
   * - ``ptw_rsp_valid``
     - in
     - 1
     - a walk response, taken in every cycle in which it is high
   * - ``ptw_rsp_id``
     - in
     - 4
     - id of the request answered
   * - ``ptw_rsp_vpn``
     - in
     - 36
     - VPN of the request answered, echoed by the walker
   * - ``ptw_rsp_ppn``
     - in
     - 28
     - physical page number, valid when ``ptw_rsp_fault`` is low
   * - ``ptw_rsp_fault``
     - in
     - 1
     - translation fault, the page is not mapped

``ptw_req_id`` and ``ptw_req_vpn`` are stable while ``ptw_req_valid`` is high and ``ptw_req_ready`` low, and ``ptw_req_valid`` does not fall before the transfer.

AXI4 master
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - use
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - read address handshake
   * - ``m_axi_arid``
     - out
     - 2
     - 0 for activations, 1 for weights
   * - ``m_axi_araddr``
     - out
     - 40
     - physical address, 32-byte aligned
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 8, 3, 2
     - always 0, 5 and 1 (one 32-byte INCR beat)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - read data handshake
   * - ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 2, 2, 1
     - read id, response and last flag
   * - ``m_axi_rdata``
     - in
     - 256
     - read data
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - write address handshake
   * - ``m_axi_awid``
     - out
     - 2
     - always 0
   * - ``m_axi_awaddr``
     - out
     - 40
     - physical address, 32-byte aligned
   * - ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``
     - out
     - 8, 3, 2
     - always 0, 5 and 1
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - write data handshake
   * - ``m_axi_wdata``
     - out
     - 256
     - one output row
   * - ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 32, 1
     - always all ones and 1
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - write response handshake
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 2, 2
     - write response id and response

AHB-Lite slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address; a transfer with bits 1:0 not 0 gets an ERROR response
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE and BUSY are ignored, NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - must be 2 (word), other sizes get an ERROR response
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - low only in the first cycle of an ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR for an unmapped address or a size other than word
   * - ``irq``
     - out
     - 1
     - level, high while any enabled cause in ``IRQ_EN`` is true

Every transfer completes with zero wait states, except an ERROR response, which takes the usual two cycles.

Descriptor
----------

A descriptor defines one tile: C[m][c] = sum over k < K of A[m][k] W[k][c] for 0 <= m < M and 0 <= c < N, with signed INT8 operands and INT32 results that wrap modulo 2^32.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 47:0
     - ``act_va``
     - virtual address of activation row 0
   * - 95:48
     - ``wgt_va``
     - virtual address of weight row 0
   * - 143:96
     - ``out_va``
     - virtual address of output row 0
   * - 167:144
     - ``act_stride``
     - bytes between activation rows
   * - 191:168
     - ``out_stride``
     - bytes between output rows
   * - 198:192
     - ``m_minus1``
     - M - 1, M from 1 to 128
   * - 199
     - reserved
     - 0
   * - 207:200
     - ``k_minus1``
     - K - 1, K from 1 to 256
   * - 208
     - ``barrier``
     - the tile's loads and stores wait until every earlier tile has stored, its last write response returned, or been aborted
   * - 215:209
     - reserved
     - 0
   * - 223:216
     - ``tag``
     - copied to the slot registers
   * - 255:224
     - reserved
     - 0

Bits 4:0 of the three addresses and two strides are ignored and taken as 0. Reserved bits are ignored. "Earlier" means accepted earlier at the descriptor port.

Data layout
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - data
     - address of byte
     - content
   * - activations
     - ``act_va`` + m * ``act_stride`` + k
     - A[m][k], for k < K
   * - weights
     - ``wgt_va`` + 8k + c
     - W[k][c], K rows of 8 bytes, contiguous
   * - outputs
     - ``out_va`` + m * ``out_stride`` + 4c + i
     - byte i of C[m][c], little-endian

Activation beat j of row m (j from 0 to ceil(K/32) - 1) is read from ``act_va`` + m * ``act_stride`` + 32j and holds k-blocks 4j to 4j + 3. Bytes beyond K in the last beat are replaced by zero. Weight beat b (b from 0 to ceil(K/4) - 1) is read from ``wgt_va`` + 32b and holds weight rows 4b to 4b + 3. Each output row is one 32-byte write. Memory between rows is never accessed, and an output row is written exactly once, unless a fault reissues the tile after its stores started, which cannot happen (see Fault protocol).

AXI usage
---------

Every transaction is a single beat of 32 bytes. Reads of activations use ``arid`` 0 and reads of weights ``arid`` 1, so data returns in order within each class. At most 160 reads (both ids together) and 128 writes are outstanding. ``m_axi_rready`` is low while the activation staging buffer is full. A response other than OKAY on R or B sets ``STATUS.bus_err``, and the data is used as returned. No access is issued to a page before its translation has returned without fault. The engine never issues a write of a tile that may still be aborted, and never a read or write to a page whose invalidation has completed.

Walker protocol
---------------

A walk request names a 4-bit id and a VPN, and up to 16 walks are outstanding. The walker must answer every request it took exactly once, in any order, with the request's id and VPN. A fault response fills no TLB entry, and the next lookup of that page walks again, so the host can map a faulted page and reissue without an invalidation.

A response is accepted only when its id names an outstanding walk, its VPN equals that walk's VPN, and the walk is not stale. Every other response is discarded without effect, in particular a response to a walk that was outstanding when ``rst_n`` asserted, a response to a walk marked stale by an invalidation, and a second copy of a response that has already been taken. A response that arrives while no walk is open is dropped at the input register. The walker is not reset with the engine and may still answer old walks after ``rst_n``. An old response whose id and VPN happen to match a new walk completes that walk. That is correct only because the walker requirement below keeps its PPN current.

The system must complete a change of a page-table entry only after the walker has answered every walk that read the old entry. Without this rule an answer read before an unmap can arrive after ``rst_n`` and the invalidation and fill a new walk with a freed page (see Protocol models in the specification).

Registers
---------

Registers are 32-bit words on the AHB-Lite slave in the ``hclk`` domain. Unlisted bits read 0 and ignore writes. Writes to read-only registers are ignored with an OKAY response, and write-only registers read 0. An unmapped offset gets an ERROR response. A transfer that gets an ERROR response changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D58_0108 ("MX", version 1, N = 8)
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``stop``: no new tile is admitted. Queued descriptors stay queued and ``desc_ready`` is low. A reissued tile runs while ``stop`` is set. Reset value 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - [0] ``busy``, a tile is admitted, computing or storing. It crosses into ``hclk`` through a two-stage synchronizer, so it falls at most 3 ``clk`` and 3 ``hclk`` cycles after the last write response. [1] ``stopped``, ``stop`` is set and nothing is admitted or in flight. After a write to ``CTRL``, and after a slot command has been carried out, it reads 0 until the engine's state from after the write has crossed, which is at most 20 ``hclk`` cycles after a ``CTRL`` write. [2] ``engine_in_reset``. [3] ``inv_busy``. [8] ``rst_seen``, sticky, set when ``rst_n`` asserts. [9] ``cmd_err``, sticky. [10] ``bus_err``, sticky. [11] ``late_fault``, sticky. Bits 8 to 11 clear when written with 1. A tile saved in a full slot is neither busy nor in flight
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - [0] slot 0 full, [1] slot 1 full, [2] ``cmd_err``, [3] ``rst_seen``, [4] ``bus_err``, [5] ``late_fault``. Reset value 0x3F
   * - 0x010
     - ``EPOCH``
     - RO
     - [7:0] number of ``rst_n`` assertions seen, modulo 256. Cleared only by ``hresetn``. An assertion still in progress when ``hresetn`` is released is neither counted nor sets ``rst_seen``. Assertions less than 8 ``hclk`` cycles apart, from a release to the next assertion, may count once
   * - 0x014
     - ``TILES_DONE``
     - RO
     - [15:0] tiles whose last write response has returned, modulo 2^16. Cleared by ``rst_n`` and read as 0 while the engine is in reset. ``hresetn`` leaves it unchanged
   * - 0x020, 0x040
     - ``SLOT_STATUS(s)``
     - RO
     - [0] ``full``. [1] ``kind``, 0 load page, 1 store page. [7:2] ``resume``, the first k-block to compute, 32 for a complete tile. [15:8] ``seq``, fill count of the slot. [23:16] ``epoch``, ``EPOCH`` when the fill was seen. [31:24] ``tag``. While ``full`` is 0 the other fields are undefined
   * - 0x024, 0x044
     - ``SLOT_VA_LO(s)``
     - RO
     - [31:0] VA[31:0] of the 32-byte access that faulted (a load beat, or an output row)
   * - 0x028, 0x048
     - ``SLOT_VA_HI(s)``
     - RO
     - [15:0] VA[47:32] of the 32-byte access that faulted
   * - 0x060
     - ``SLOT_CMD``
     - WO
     - [0] ``slot``. [2:1] ``action``, 1 reissue, 2 abort. Any other action is rejected with ``cmd_err``. [15:8] ``seq``. [23:16] ``epoch``
   * - 0x064
     - ``TLB_INV``
     - WO
     - [0] ``all``. A write starts an invalidation of every entry when ``all`` is 1, or of the page in ``TLB_INV_VPN``
   * - 0x068
     - ``TLB_INV_VPN_LO``
     - RW
     - VPN[31:0]
   * - 0x06C
     - ``TLB_INV_VPN_HI``
     - RW
     - [3:0] VPN[35:32]

``irq`` is the OR of ``IRQ_EN[i]`` and cause i, recomputed every ``hclk`` cycle from the current state. A slot's ``full`` cause stays true until the slot is reissued or aborted, so ``irq`` cannot be lost to a reset of the fabric domain.

A slot command is accepted when all of these hold at the time it is checked: ``epoch`` equals ``EPOCH``, the engine is out of reset, no earlier command is still in the crossing, the slot is full, and ``seq`` equals the slot's ``seq``. Otherwise it is rejected, ``cmd_err`` is set and nothing else changes. The epoch and reset checks are made in the ``hclk`` domain when the write completes, and the full and sequence checks in the engine when the command arrives. An accepted reissue puts the tile at the head of the admission order. An accepted abort frees the slot, and no store of that tile is ever issued. ``seq`` counts the fills of a slot and wraps at 256, and it is cleared by ``rst_n``, which is why the epoch is part of the command.

Crossing delays are counted from the end of a write's data phase or from the event, and allow each two-flop synchronizer on the way three edges of its clock. ``desc_ready`` follows a ``CTRL.stop`` write within 4 ``clk`` cycles. A change of the save slots, of the engine's stopped state or of the TLB's ``inv_busy`` shows in the slot registers, ``STATUS.stopped`` and ``STATUS.inv_busy`` within 14 ``hclk`` cycles. ``STATUS.engine_in_reset`` rises within 4 ``hclk`` cycles after ``rst_n`` asserts and falls within 9 after its release, and ``EPOCH`` and ``rst_seen`` count the assertion within 5. ``cmd_err`` is set within 5 ``hclk`` cycles after a rejected ``SLOT_CMD`` write, and ``bus_err`` and ``late_fault`` within 14 after the AXI response or the late fault. ``irq`` follows its causes one ``hclk`` cycle later. With nothing outstanding, ``inv_busy`` falls within 25 ``hclk`` cycles after a ``TLB_INV`` write.

Fault protocol at the registers
-------------------------------

When a tile faults, its slot turns full, ``irq`` rises if slot interrupts are enabled, and ``SLOT_VA`` holds the faulting address. The host reads ``SLOT_STATUS``, maps the page or decides to drop the tile, and writes ``SLOT_CMD`` with the ``seq`` and ``epoch`` it read. A reissued tile resumes at ``resume``, or only stores when ``resume`` is 32. The host must not unmap a page of a queued or running tile, except after setting ``CTRL.stop`` and waiting for ``STATUS.stopped``. To change the mapping of a page that no queued tile uses, it changes the page table, writes ``TLB_INV`` and waits for ``STATUS.inv_busy`` to fall before it queues a tile that uses the page.

``late_fault`` is set if a page of a tile faults after the tile's first store, which happens only when the host unmapped a page against the rule above. The faulting access is dropped (a load beat counts as zeros, a store row is not written), and the tile completes and counts in ``TILES_DONE``.

Reset behaviour at the ports
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - reset
     - while asserted
     - effect
     - first cycle after release
   * - ``rst_n``
     - ``desc_ready``, ``ptw_req_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` are low from the cycle in which it asserts. Walker responses and AXI responses that arrive are dropped. ``STATUS.engine_in_reset`` reads 1 and ``SLOT_STATUS`` reads 0
     - every tile, queued descriptor, slot, TLB entry and walk tracker is dropped. ``EPOCH`` counts up, ``rst_seen`` is set, and a slot command in the crossing is dropped and sets ``cmd_err``. Transactions that the NoC stop had accepted are lost with it
     - ``desc_ready`` rises in the second ``clk`` cycle after the synchronizer releases. The first walk request may reuse any id
   * - ``hresetn``
     - the slave answers no transfer and ``irq`` is low
     - every ``hclk`` register returns to its reset value, including ``EPOCH``, ``IRQ_EN`` and the sticky bits. The engine goes on unchanged
     - a transfer in the first cycle is taken. ``STATUS.busy``, ``STATUS.inv_busy``, ``SLOT_STATUS`` and ``TILES_DONE`` show the engine's state, ``SLOT_STATUS`` with ``epoch`` equal to the new ``EPOCH``, and ``irq`` follows the slots again from the end of that cycle
   * - ``trst_n``
     - the TAP is held in Test-Logic-Reset, also with ``tck`` stopped, and ``tdo`` is 0
     - the instruction becomes IDCODE and an MBIST run stops, leaving ``done`` low
     - the first ``tck`` edge is taken by the controller

A host must discard slot commands that it prepared before an ``hresetn``, because ``EPOCH`` restarts at 0 and an older snapshot may match a later fill. During ``rst_n`` the registers stay accessible: ``CTRL`` and ``IRQ_EN`` can be written, ``SLOT_CMD`` is rejected with ``cmd_err``, and ``TLB_INV`` is ignored because the TLB is empty when the reset ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - reissue or abort of slot 0 written while slot 1 fills
     - Independent. The command checks only slot 0's ``full`` and ``seq``. The fault controller takes one event per cycle, and events on different slots do not wait for each other
   * - command and fill of the same slot in the crossing
     - The command carries the ``seq`` it was read with. If the fill lands first, ``seq`` differs and the command is rejected with ``cmd_err``
   * - two commands for one slot with the same ``seq``
     - The first is carried out. The second is checked after the first has written the slot, finds it no longer full, and is rejected with ``cmd_err``
   * - command with the right ``seq`` from before ``rst_n``
     - Rejected because ``epoch`` differs, or dropped with ``cmd_err`` if it was in the crossing when the reset asserted
   * - abort against the completion of a save
     - Cannot meet. A slot turns full in the same cycle in which its bank is released, so no command can reach a slot whose save is still running
   * - read and write of one activation macro in a cycle
     - The array read wins. A beat is written into the three macros that the array is not reading and the fourth word one cycle later. ``m_axi_rready`` is low while staging is full
   * - read and write of one weight macro in a cycle
     - The feeder read wins and the beat's write is held for a cycle. Each weight slot has its own macro, so this occurs only when a k-block reads rows of a slot whose later beats are still landing
   * - save and restore in the save macros
     - Both slots share the four save macros, so the fault controller copies one bank at a time. A restore waits for a save in progress, and a save for a restore
   * - walk fill and lookup read in the TLB macros
     - The fill wins. No lookup is accepted in the cycle before a fill is written, so an accepted lookup never waits and a hit still takes at most 4 cycles from the registered request
   * - walker responses out of order
     - Allowed. Each fills the way of its own set and wakes the lookups waiting on its id
   * - duplicated walker response
     - The second copy finds the id free, or the id reused for another VPN, and is discarded. If the id was reused for the same VPN the copy completes that walk with the same PPN
   * - stale walker response after ``rst_n``
     - Discarded unless id and VPN both match a new walk (see Walker protocol)
   * - two misses to one page
     - The second miss joins the walk in flight and no second request is sent. A lookup that misses while a walk of its page is outstanding never allocates a tracker
   * - walk fill racing a lookup of the same page
     - A tracker stays matchable until every lookup that read its set before the fill was written has retired. Such a lookup takes the tracker's PPN or fault, so no second walk starts and no set holds two ways with one tag
   * - ``TLB_INV`` racing a walk of the page
     - The walk is marked stale in the cycle the invalidation starts, also when its response arrives in that cycle. So is every other walk then outstanding, whatever its page. A stale walk's response fills nothing, and the page is walked anew for the lookups waiting on it. ``inv_busy`` falls after the entries are cleared, the stale walks have answered and the AXI transactions outstanding at the command have completed
   * - two invalidations
     - A ``TLB_INV`` write while ``inv_busy`` is high is ignored, or invalidates every entry after the running invalidation. The host waits for ``inv_busy`` to fall before it writes ``TLB_INV`` again
   * - ``CTRL.stop`` set while a descriptor is offered
     - Order free. A descriptor taken before the engine sees the stop, a few ``clk`` cycles after the write, is admitted and runs, and ``STATUS.stopped`` reads 0 until that tile has stored
   * - AHB access to a register whose engine side is in reset
     - Reads return the values stated for ``rst_n`` above with zero wait states. ``SLOT_CMD`` is rejected with ``cmd_err``, ``TLB_INV`` is ignored, and ``CTRL`` writes take effect when the engine leaves reset
   * - two tiles writing one output region
     - Order free. Either tile's rows can land last. With ``barrier`` set on the later tile, its stores follow every store of the earlier one
   * - a tile reading what an earlier tile writes
     - Order free unless the later tile has ``barrier`` set, including when the earlier tile faulted and is saved. A barrier tile waits for the saved tile to be stored or aborted
   * - two tiles using one page
     - Both use the same TLB entry or walk. A fault on the page stops each tile's loads at its own resume point and fills one slot per tile
   * - MBIST start while the engine is busy or a slot is reserved or full
     - The run starts at once. ``desc_ready`` is low and no tile is admitted from a few ``clk`` cycles after the Update-DR of ``MBIST_CTRL`` until the run ends. A tile that was already admitted is not held, and the run overwrites its buffers and accumulators. A full save slot is emptied, so a later command for it is rejected. When the run ends, every TLB entry is invalidated and every walk in flight is marked stale. The host starts MBIST only with ``STATUS.busy`` clear and both slots empty, and the result of a tile that ran across it is undefined
