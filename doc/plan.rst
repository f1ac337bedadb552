Sastamala-MXU specification
===========================

Sastamala-MXU is a restartable INT8 matrix engine for ASAP7 at 1.5 GHz. It takes decoded tile descriptors, loads a tile's activations and weights over a 256-bit AXI4 port through a prefetching TLB, multiplies them in a weight-stationary N x N array with INT32 accumulation, and stores the result. A translation fault stops the tile at a k-block boundary, saves its accumulators and lets the host reissue or abort it. The block is one flat level, ``mxu``, with about 80,000 placed cells and 22 SRAM macros. It is flat because the freeze and the column paths cross the whole array, so a partition would only add budgets. What is seen at the ports and registers is specified in the Sastamala-MXU interface, which this document does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 10 12

   * - unit
     - module
     - function
     - macros
     - cells at N = 8
   * - PE array
     - ``mxu_array``, ``mxu_pe``
     - N x N weight-stationary INT8 MAC with INT32 partial sums, input skew, output deskew, shadow weights
     -
     - 38,000
   * - accumulators
     - ``mxu_acc``
     - two banks, read-modify-write of partial sums, drain to store, save and restore port
     - 8
     - 4,000
   * - activation buffer
     - ``mxu_abuf``
     - two groups of 128 rows by four k-blocks, interleaved over four macros, beat staging
     - 4
     - 3,000
   * - weight buffer
     - ``mxu_wbuf``
     - two tile slots of K x N bytes, shadow-weight feed
     - 2
     - 1,500
   * - load and store AGUs
     - ``mxu_ld_agu``, ``mxu_st_agu``
     - strided row addresses, lookups, AXI requests
     -
     - 4,000
   * - AXI port
     - ``mxu_axi``
     - port registers at the north edge, read return routing, write assembly, drain tracking
     -
     - 4,000
   * - TLB
     - ``mxu_tlb``
     - 4-way, 128 sets, prefetch queue, 16 walk trackers, invalidation
     - 4
     - 6,000
   * - sequencer
     - ``mxu_seq``
     - descriptor queue of two, admission, tile and k-block schedule, buffer ownership
     -
     - 3,000
   * - fault controller
     - ``mxu_fault``
     - reservations, drain, freeze, save and restore, two save slots
     - 4
     - 5,000
   * - registers
     - ``mxu_csr``
     - AHB-Lite slave, status, slot commands, interrupt, crossings
     -
     - 3,000
   * - MBIST
     - ``mxu_mbist``
     - March C- on every macro at speed
     -
     - 6,000
   * - TAP
     - ``mxu_tap``
     - IEEE 1149.1 controller, IDCODE, BYPASS, MBIST registers
     -
     - 500
   * - wrappers
     - ``mxu_sram_*``, ``mxu_icg``, ``mxu_sync``
     - SRAM wrappers with the MBIST mux, clock gates, synchronizers
     -
     - 4,000

The cell counts are estimates and total about 80,000 with some 3,000 hold and clock buffers. The first synthesis replaces them.

Array size
~~~~~~~~~~

N is 8 until the first synthesis gives a cell count. N is then set between 5 and 8 to come nearest 80,000 placed cells, and no logic is added to reach a size. The array grows with N squared and the datapath widths of the buffers, accumulators and AXI assembly with N, so a total of about 52,000 cells is expected at N = 5. The throughput target holds at any N in that range because it is stated as a share of N squared MACs per cycle. The macro count and sizes do not change with N. The choice and the count that decided it are recorded in runs/.

Data flow
---------

A tile is M rows by K of activations (M up to 128, K up to 256) against K by N weights, and gives M by N INT32 results. K is split into k-blocks of N. For each k-block, N x N weights stand in the PEs and the tile's M activation rows stream through, one row a cycle.

Processing element
~~~~~~~~~~~~~~~~~~

A PE has two stages. The first multiplies the activation by the stationary weight and reduces the partial products to a carry-save pair, which is registered (two 16-bit words). The second adds the pair and the partial sum from the PE below through a 3:2 row and a 32-bit adder, and registers the new partial sum. A complete 8 x 8 multiply with its carry-propagate add takes about 960 ps at SS with RVT, so the carry-propagate add is moved into the second stage. Each PE also holds a shadow weight register, loaded while the current k-block computes.

Array timing
~~~~~~~~~~~~

Activations enter the array's west edge and move east one column a cycle. Array row i receives k = N j + i of k-block j, delayed by i cycles (input skew), so that a partial sum moving north meets the product of the next row in the right cycle. Partial sums leave the north edge one column a cycle apart and are realigned by a deskew of N - 1 - c cycles for column c. A result row therefore reaches the accumulators about 2N + 2 cycles after its activation row entered, and the read-modify-write adds 3 more.

Weights of the next k-block shift in from the array's east edge along the rows into the shadow registers, skewed by one cycle a row. A switch marker travels with the first activation of a k-block and copies the shadow weight into the working register of each PE it passes. A row's shadow registers must not shift until the marker of the current k-block has passed column N - 1, and the shift takes N cycles, so consecutive k-block starts are at least 2N - 1 = 15 cycles apart. A k-block of M rows occupies max(M, 15) cycles. Consecutive k-blocks run with no bubble when M is 15 or more, and rows of different tiles follow each other with no bubble.

Accumulation
~~~~~~~~~~~~

A result row is added to its accumulator bank over three cycles: the bank row is read, the sum is formed, and the row is written. The first k-block of a tile that was not restored writes without reading. Row m of k-block j + 1 reaches the accumulators at least 15 cycles after row m of k-block j, so a row is never read before its previous sum is written and no other idle cycles are needed. A row issues only once its beat has landed, so a late beat can spread the rows of a k-block apart. The next k-block therefore starts no earlier than 15 cycles after the latest row issue less that row's index, which keeps each of its rows 15 cycles behind the same row of the k-block before. With the rows back to back this is the start 15 cycles after the first row.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A tile of M = 128 and K = 256 has 32 k-blocks of 128 cycles, 4,096 compute cycles. Weights and accumulators are double-buffered, so tiles run back to back. The activation buffer holds two groups, each of four k-blocks for all 128 rows (4 KiB). A group is loaded as 128 single-beat reads and used for 512 cycles. A tile reads 1,024 activation beats and 64 weight beats in its 4,096 cycles and writes 128 rows, so the read port is about 27% busy. With 160 reads outstanding at a 150-cycle latency the port can return a beat each cycle, so loads keep up with margin.

The target is 95% of N squared MACs per cycle, measured by the testbench's workload run as useful MACs over N squared times the cycles from the first descriptor's acceptance to the last write response. Four tiles of 4,096 cycles take 16,384 cycles, so the run may last at most 16,384 / 0.95 = 17,246 cycles, which leaves 862 cycles for fill, first walks and the last store. The expected overhead, with the walker and memory both at 150 cycles, is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - cycles
   * - descriptor to the first walk requests (weight page first)
     - 5
   * - first walks, all in one round with 16 ids
     - 150
   * - translation and first beats (port registers, 150 cycles of latency)
     - 165
   * - first shadow weights and array fill to the first row written
     - 30
   * - last row of the last tile through the deskew and the accumulators
     - 25
   * - last store (port registers, 150 cycles to the write response)
     - 160
   * - margin for walks of rows on separate pages
     - 65
   * - total
     - 600

That gives 16,384 / 16,984, about 96.5%. To stay within it, k-block 0 starts row by row as its beats land, and the last tile's stores start row by row as its final sums are written.

A tile's weights are read in two parts. The beats of its first k-block come first (beats 0 to 2r + 1 for a tile that starts at k-block r, so a reissued tile reads the weights of its finished k-blocks again), then its first activation group, then the remaining weight beats, then the other groups in order. The command of a k-block is sent only after its weight beats and its activation group have been issued without fault. The store address generator queues and translates a tile's rows ahead of its final sums and reads each row as soon as its final sum is written, one row per cycle. The accumulators keep the last four final rows of a tile in a window, and a store read that finds its row there is answered without the bank's read port, which the read-modify-write of the last k-block still holds. A final row is written into the bank only when a later final row takes its window entry before the row was read. Every external read of a row still in the window is answered from the window, so a save after a store-page fault reads the same sums. Each row of a tile is read at most once, because no tile is saved after its first store, and a row read from the window is never written into the bank. The port keeps up to 128 writes outstanding, so the last tile's 128 rows leave back to back.

The workload run measured 16,937 cycles, 96.7% (bench run ``test=workload`` at commit e8ac7e7): 336 cycles from the first descriptor to the first array row, 39 cycles while the first group lands, no bubble between k-blocks, groups or tiles, and 178 cycles from the last array row to the last write response. The table above is the plan's estimate. The measured tail is shorter and the start-up longer, because the first walk, the first memory round trip and the first group's landing cannot overlap.

Memories
--------

All 22 macros are on ``clk`` and sit behind wrappers that add the MBIST multiplexer. Read data is valid the cycle after the enable. No macro is enabled in a cycle whose data goes unused, except the TLB's four parallel way reads and the weight rows before the resume point that a reissued tile loads again.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 18 42

   * - macro
     - size (um)
     - count
     - unit
     - contents
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 4
     - ``mxu_tlb``
     - way i of 128 sets. An entry holds valid, VPN[35:7] as the tag and the 28-bit PPN (58 bits)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 4
     - ``mxu_abuf``
     - k-block j of row m in macro (m + j) mod 4, address bit 7 the group, bits 6:0 the row
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - ``mxu_wbuf``
     - one tile slot each, weight row k at address k
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 8
     - ``mxu_acc``
     - bank b in macros 4b to 4b + 3, macro i holding lanes 2i and 2i + 1 of a row
   * - fakeram_256x64
     - 16.72 x 42.0
     - 4
     - ``mxu_fault``
     - slot s at address bit 7, macro i holding lanes 2i and 2i + 1 of a saved row

The set index is VPN[6:0] XOR VPN[13:7], so VPN[6:0] is recovered from the index and the tag. The index spreads output rows with 4 KiB to 16 KiB strides over all sets, so a tile whose 128 output rows each sit on their own page keeps its translations until its store.

The activation macros have one port. Because the array reads k-block j of row m from macro (m + j) mod 4, its read moves to the next macro every cycle. A beat's four words are written from a staging buffer of a few beats into the three macros that the array is not reading, and the fourth word follows in the next cycle. Each weight macro holds one slot, and a k-block's feeder read wins over a write to the same macro. A beat counts as landed when it is written from the staging buffer, so a weight slot or activation group that a parked tile held, and the end of a load job that faulted, wait until no beat of theirs is outstanding at the port, in the buffer's write register or in its staging. The two save slots share the four save macros, so the fault controller copies one bank at a time.

fakeram7_128x64 ships no behavioral model and the model of fakeregfile_128x64 has the wrong ports, so the testbench uses models of its own with the LEF's pin names. The ASAP7 macro views are typical-only, so every timing, power and IR figure that rests on a macro is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - clock
     - port
     - frequency
     - period
     - domain
   * - engine
     - ``clk``
     - 1.5 GHz
     - 666 ps
     - array, buffers, TLB, AGUs, AXI, descriptor, walker, fault controller, MBIST
   * - fabric
     - ``hclk``
     - 400 MHz
     - 2.5 ns
     - AHB-Lite registers, interrupt
   * - test access
     - ``tck``
     - 50 MHz
     - 20 ns
     - TAP controller and its data registers

The clocks are asynchronous to each other, and clock names in the constraints equal the port names. Uncertainty is 20 ps for setup and 8 ps for hold on every clock. Levels cross through two-flop synchronizers, the count of finished tiles as a Gray code, and slot state, commands and engine events with a request and acknowledge handshake. An engine event (a bus error or a late fault) that comes while the previous one is still in its handshake is held and sent after it, so that close events merge into one and none is lost. The TAP starts MBIST with a handshake.

A reset of one domain alone is legal, and while a domain is in reset no port that it owns accepts a transfer.

Engine reset
~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer whose flops clear asynchronously. ASAP7 has no scan flop with an asynchronous reset, so the other engine flops use a synchronous reset from the synchronizer's output, and in test mode the port drives it directly. Every valid and ready output of an engine port is gated by the synchronizer's output, so it falls in the cycle in which ``rst_n`` asserts and not one edge later. ``rst_n`` is asserted together with the reset of the neighboring NoC stop.

In mid-traffic, the reset drops every queued descriptor, running tile, save slot, reservation, TLB entry and walk tracker. Transactions in the NoC stop are lost with it, and walker and AXI responses that arrive while the reset is asserted are dropped. The ``hclk`` side counts the reset in ``EPOCH`` and sets ``rst_seen``, and a slot command in the crossing is dropped with ``cmd_err``. The walker is not reset and may answer old walks later, which the id and VPN match handles (see Translation).

``desc_ready`` rises in the second ``clk`` cycle after the synchronizer releases. The first walk may reuse any id.

Fabric reset
~~~~~~~~~~~~

AMBA releases ``hresetn`` synchronously to ``hclk``, so the AHB-Lite slave resets from the port directly and only its crossing logic uses a synchronizer. All fault and slot state is in the engine, so during ``hresetn`` alone the engine goes on, tiles still fault into slots and commands cannot arrive. Every register of the slave returns to its reset value, ``EPOCH`` included, while the fabric side of the crossings runs on: the busy synchronizer, the snapshot of the engine's state and the event handshakes are not reset by ``hresetn``. In the first cycle after release a transfer is taken, and ``STATUS``, the slot registers and ``irq`` show the engine as it is. A host must discard commands prepared before an ``hresetn``, because the restarted ``EPOCH`` can match an older snapshot.

Test reset
~~~~~~~~~~

IEEE 1149.1 requires an asynchronous TRST that works with TCK stopped, so the TAP's state, instruction register and TDO enable are flops with an asynchronous reset on ``trst_n``, and they are not scanned. During ``trst_n`` alone the TAP is in Test-Logic-Reset and an MBIST run is stopped through the handshake. After release the instruction is IDCODE and the first ``tck`` edge is taken by the controller.

Modes
-----

``func`` runs all three clocks at speed. ``shift`` is full-scan shift at 100 MHz on ``clk`` and ``hclk`` with ``scan_en`` and ``test_mode`` held at 1. Scan uses mux-D flops in 17 chains, 16 on ``clk`` and one on ``hclk``, so no chain changes clock. Chains of one clock are balanced within 10%. The ``hclk`` chain holds every ``hclk`` scan flop and stays shorter than the others, because balancing it with them would need a chain that changes clock. In flow run flow-14 the ``clk`` chains hold 1,634 or 1,635 flops (within 0.1%) and the ``hclk`` chain 306, so loading or unloading the chains takes 1,635 shift cycles, 16.35 us at the shift mode's 10 ns period on both clocks. Clock gates pass the clock while ``scan_en`` or ``test_mode`` is high, and at least 95% of the flops sit behind a clock gate. The TAP is not scanned.

MBIST runs March C- on every macro at speed on ``clk``, with the elements ``{w0}``, ``up(r0,w1)``, ``up(r1,w0)``, ``down(r0,w1)``, ``down(r1,w0)`` and ``{r0}``, which make ten operations per word. One sequencer drives all 22 macros in parallel through their wrappers with one operation per cycle. It sweeps a 256-word address space twice, first with a solid data background and then with 0x5555_5555_5555_5555, and the 128-word macros skip the upper half of each sweep. Each read is compared in the wrapper in the next cycle, and a mismatch sets the macro's sticky fail bit. The algorithm detects stuck-at, transition and address decoder faults, and unlinked inversion and idempotent coupling faults between words. Coupling between the bits of one word is covered only as far as the two backgrounds reach.

.. list-table::
   :header-rows: 1
   :widths: 24 34 10 16 16

   * - macro
     - instances
     - words
     - operations per run
     - ``clk`` cycles per run
   * - ``fakeram7_128x64``
     - 4 (TLB ways)
     - 128
     - 2 x 10 x 128 = 2,560
     - 5,127
   * - ``fakeram_256x64``
     - 10 (activations 4, weights 2, save 4)
     - 256
     - 2 x 10 x 256 = 5,120
     - 5,127
   * - ``fakeregfile_128x64``
     - 8 (accumulators)
     - 128
     - 2 x 10 x 128 = 2,560
     - 5,127

A run takes the same 5,127 cycles from the synchronized start to ``done`` for every macro type (3.42 us at 1.5 GHz), because the 128-word macros idle through the upper half of each sweep. These are the 5,120 operation cycles of the 256-word sweeps and seven more: the cycle that takes the start, the clear of the fail bits, one cycle between the backgrounds, three that drain the last compares, and the finish. The count was measured in a simulation of the testbench's tap run with a monitor bound to the controller, which the testbench does not contain. ``MBIST_STATUS`` holds ``done`` in bit 0, ``pass`` in bit 1 and the fail bits in bits 23:2, in the order TLB ways 0 to 3, activation macros 0 to 3, weight macros 0 and 1, accumulator macros 0 to 7 and save macros 0 to 3. Sign-off plants a stuck-at, a transition and an address decoder fault in the testbench model of each macro type, each in one chosen instance, and the tap run must name that macro alone in its failure message.

MBIST is started and read through TAP instructions (MBIST_CTRL and MBIST_STATUS), and a run starts at once, so the host starts it only when nothing is admitted or in flight and both slots are free, because it overwrites the save macros. The TAP follows IEEE 1149.1 for its controller, instruction register, BYPASS and IDCODE. The ports are not package pins, so there is no boundary-scan register, and EXTEST and SAMPLE/PRELOAD select BYPASS. This is the one deviation from the standard.

Translation
-----------

Virtual addresses have 48 bits and pages 4 KiB, and physical addresses 40 bits. The TLB has one lookup port for each AGU and answers in the order of the requests on each port. A hit takes at most four cycles from the registered request to the registered physical address: the set index is registered, the four ways are read in parallel, and the tag compare and PPN select follow the SRAM output in the same cycle, before the result register.

The TLB prefetches each tile's pages when its descriptor is queued, in the order weights, activation rows 0 to M - 1, output rows 0 to M - 1, skipping pages that it holds or is walking. So the walks of the next tile overlap the compute of the current one. Prefetch is a hint, and only the AGUs' lookups count as translations.

A miss allocates one of 16 walk trackers and sends a request with the tracker's id. A miss to a page that already has a tracker joins it and sends nothing. A response is accepted only when its id and its echoed VPN match a tracker that is not stale, and any other response is discarded. An accepted response that is not a fault fills one way of the set, chosen by per-set round robin, and answers every lookup waiting on the tracker. A fault response fills nothing and answers the waiting lookups with a fault. The fill is written in a cycle in which no lookup reads the macros, and no lookup is accepted in the cycle before it. A tracker stays matchable for three cycles after its fill is written, so every lookup that read its set before the fill takes the tracker's answer and none walks the page a second time.

Invalidation
~~~~~~~~~~~~

A write to ``TLB_INV`` invalidates one page or every entry. In the cycle it starts, the matching entries are cleared and every tracker with a walk outstanding is marked stale, whatever its page. This saves a comparison of 16 VPNs and costs those walks one more walk each. A stale tracker's response fills nothing, and the tracker walks its page again for the lookups waiting on it. The AXI port records the transactions outstanding at that cycle. ``inv_busy`` falls when the stale trackers have answered and those transactions have completed, so no access that used an old translation is still in flight. Without invalidation a page that the host unmapped and mapped elsewhere would keep its old entry, and a later tile would store into a freed physical page with no fault.

Fault protocol
--------------

The protocol models check every rule below except the resume point and the one-cycle freeze of rule 6, which the testbench covers.

1. No AXI access is issued to a page before its translation has returned without fault.
2. A miss to a page that is being walked waits for that walk. A walk stays matchable until every lookup that read its set before the fill has retired, so a fill racing a lookup never starts a second walk or leaves two ways with one tag.
3. A tile's first store is issued only after every activation, weight and output page of the tile has translated without fault. The host must not unmap a page of a queued or running tile, except after a stop, so a page that was evicted and walked again cannot fault. A fault after the first store can only follow a broken host rule and sets ``late_fault``.
4. A tile enters the admission order when a save slot is reserved for it, and its data loads start only then, in the order in which the tiles will compute. Translation and prefetch may run ahead. The reservation is released at the tile's first store or on abort, and the release names the slot. So every bank that may need saving owns a slot, a reissued tile finds both a free bank and a free activation group, and with both slots full both banks are free for a restore.
5. A tile with the ``barrier`` bit starts no load and no store until every tile accepted before it has stored, its last write response returned, or been aborted. It may reserve its slot and take a bank while it waits. Tiles without the bit may complete in any order.
6. On a fault in a load page, only that tile's loads stop. The resume point is the first k-block whose activations or weights are incomplete. The array finishes the k-blocks before it, the partial sums drain into the accumulators, and then the registered fault flag freezes the array. The flag reaches every PE clock gate and accumulator write enable in one cycle. It is replicated, one copy a PE row, and each copy is the same register function.
7. The frozen bank is copied to the tile's reserved slot with the descriptor and the resume point. The slot turns full in the same cycle in which the bank is released, and the sequence number of the slot counts up then. The array runs the next tile while the host resolves the fault.
8. A fault in a store page can only occur before the first store, and saves the completed bank in the same way with resume point 32. A reissue restores the slot into a free bank and resumes at the saved k-block, or only stores. An abort frees the slot, and no store of that tile is ever issued.
9. A reissue or abort command names the slot, the slot's sequence number and the ``EPOCH`` count of engine resets. A command whose epoch or sequence number does not match, or that is in the crossing when ``rst_n`` asserts, is rejected and flagged, so a command written while the other slot fills, or after a reset, cannot act on the wrong tile.

Fault controller pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The fault controller owns the slot table (state, tile, sequence number, resume point) and the bank release. Its events are a reservation from the sequencer, a save from the sequencer after the drain, a release from the store AGU at a tile's first store, a restore completion, and a host command from the crossing. One event enters the pipeline each cycle, in the priority save, release, restore completion, command, reservation. Each source holds its event until it enters.

In stage 1 the event reads the slot table as it stands at the start of the cycle, in stage 2 it is checked and a reservation picks the lowest slot that it read as free, and in stage 3 the table is written and the result is sent. An event in stage 1 that names a slot held by an event in stage 2 or 3 stays in stage 1. This is the only stall, there is no bypass, and no stall lasts more than two cycles. A reservation needs no stall, because the sequencer has at most one reservation outstanding and only a reservation turns a free slot into a used one. A reservation that read a slot just before it was freed finds no free slot, leaves the pipeline and is asked again.

Floorplan
---------

The outline is a rectangle near 1.3:1 at 62% starting utilization, counting standard cells and macros over the core. It was fixed at RTL freeze from the synthesized netlist of the frozen RTL with its one later change (commit ef9cfac), and the flow takes it from its settings. The floorplan stops if the macro plan below does not fit the outline or the outline is off the site grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - first estimate
     - outline as built
   * - standard cells
     - 80,000 at 0.12 um2, 9,600 um2
     - 85,631 at 0.16 um2, 14,001 um2
   * - 10 fakeram_256x64 at 702.2 um2
     - 7,022 um2
     - 7,022 um2
   * - 4 fakeram7_128x64 at 361.2 um2
     - 1,445 um2
     - 1,445 um2
   * - 8 fakeregfile_128x64 at 280.9 um2
     - 2,247 um2
     - 2,247 um2
   * - total
     - 20,314 um2
     - 24,715 um2
   * - core at 62%
     - 32,765 um2
     - 39,863 um2
   * - core at 1.3:1
     - 206.4 x 158.8 um
     - 227.6 x 175.1 um
   * - core on whole sites and rows
     -
     - 227.664 x 175.230 um, 39,893.6 um2
   * - die
     - about 207 x 159 um
     - 229.824 x 177.390 um, 40,768.5 um2

The cell count is that of the synthesis of flow run flow-14 without its 22 macros, and the area that of its floorplan report. The first estimate gave every cell the same small area, but the netlist's 26,621 registers are nearly a third of its cells at 0.29 um2 each and take more than half of the cell area, while the other cells average 0.11 um2. So the cells average 0.16 um2 and the core came out 22% larger than estimated. The core is rounded up to whole sites (0.054 um) and rows (0.27 um), which gives 61.95% utilization and 1.30:1, and the die adds four rows (1.08 um) on each side. About 29,200 um2 remain outside the macros for 14,001 um2 of cells, 48% on average. The scan swap, the clock tree, repair and the ECO stage then raise the standard cells to 110,856 of 18,332 um2 in the routed layout of flow run flow-14, without fillers and tap cells (a session of the layout tool on its final database).

Every macro has its pins on one vertical edge on M4, the west edge as drawn. Macros are placed in back-to-back pairs, the west one as drawn (R0) and the east one mirrored (MY), so both face their pins outward into a channel and no row is lost between the two. Each macro's y is a multiple of 2.16 um, the least common multiple of the row height and the M4 track pitch, because off that grid the router finds no access point on the pins. The columns start 2.0 um (the halo) above the core and leave at least 4.32 um between pairs. The positions below are in die coordinates from the floorplan report of flow run flow-14.

.. list-table::
   :header-rows: 1
   :widths: 24 24 16 18 18

   * - macros
     - kind
     - orientation
     - x (um)
     - y (um)
   * - TLB ways 0 and 1
     - fakeram7_128x64
     - R0, MY
     - 10.098 to 43.538
     - 4.32 to 25.92
   * - TLB ways 2 and 3
     - fakeram7_128x64
     - R0, MY
     - 10.098 to 43.538
     - 30.24 to 51.84
   * - activations 0 and 1
     - fakeram_256x64
     - R0, MY
     - 10.098 to 43.538
     - 56.16 to 98.16
   * - activations 2 and 3
     - fakeram_256x64
     - R0, MY
     - 10.098 to 43.538
     - 103.68 to 145.68
   * - weights 0 and 1
     - fakeram_256x64
     - R0, MY
     - 186.354 to 219.794
     - 4.32 to 46.32
   * - save 0 and 1
     - fakeram_256x64
     - R0, MY
     - 186.354 to 219.794
     - 51.84 to 93.84
   * - save 2 and 3
     - fakeram_256x64
     - R0, MY
     - 186.354 to 219.794
     - 99.36 to 141.36
   * - accumulators 0 and 1
     - fakeregfile_128x64
     - R0, MY
     - 53.568 to 70.288
     - 129.6 to 163.2
   * - accumulators 2 and 3
     - fakeregfile_128x64
     - R0, MY
     - 88.884 to 105.604
     - 129.6 to 163.2
   * - accumulators 4 and 5
     - fakeregfile_128x64
     - R0, MY
     - 124.254 to 140.974
     - 129.6 to 163.2
   * - accumulators 6 and 7
     - fakeregfile_128x64
     - R0, MY
     - 159.624 to 176.344
     - 129.6 to 163.2

The macro plan needs a core of at least 201.8 x 155.2 um. Across, that is two edge strips of 9 um, the two column pairs of 33.44 um, a 10 um channel on the inner side of each column, the eight register files of 8.36 um and three 10 um channels between their pairs. Up, it is the 2.0 um halo, the west column of 140.2 um (two TLB pairs of 21.6 um, two activation pairs of 42.0 um and three gaps of 4.32 um) and the 13 um north band. The built core leaves 26 um across, which spreads the accumulator pairs 18.6 um apart instead of the planned 9 um, and 20 um up, which goes to the array region between the south band and the accumulator row, placed against the north band.

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

   * - region
     - contents
     - as built (x, y in um)
     - reason
   * - north band
     - AXI port registers, R data over the north-west, W data over the center, AR, AW and B in the north-east
     - full width, y 163.3 to 176.3
     - 210 ps from pin to flop
   * - west strip
     - descriptor and walker port registers
     - x 1.1 to 10.1
     - next to their pins
   * - west column
     - from the south, two TLB pairs, then two activation pairs
     - x 10.1 to 43.5, TLB y 4.3 to 51.8, activations y 56.2 to 145.7
     - TLB beside the walker pins, activations between the AXI band and the array's west edge
   * - north-center
     - four accumulator pairs in one row with 18.6 um channels
     - x 53.6 to 176.3, y 129.6 to 163.2
     - partial sums leave the array's north edge and stores go north
   * - east column
     - from the south, the weight pair, then two save pairs
     - x 186.4 to 219.8, weights y 4.3 to 46.3, save y 51.8 to 141.4
     - save beside the accumulators, weights enter the array's east edge
   * - array region
     - PE array
     - x 53.5 to 176.4, y 13.1 to 119.6
     - the hot spot, kept off the AXI band
   * - south band
     - registers, TAP and MBIST controller
     - full width, y 1.1 to 13.1
     - next to the AHB-Lite and TAP pins
   * - channels
     - TLB, AGUs and sequencer in the west channel and the south-west, accumulator datapath between the array and the accumulator row
     -
     - short paths to the macros and pins they serve

Only the macros are fixed. The bands, strips and channels hold no macro and no fence, and timing-driven placement puts the logic next to the pins and macros that it serves. The west column stands within 2 um of its first estimate. The accumulator row and the east column moved east and north with the larger outline, and the array region between them grew from about 96 x 87 um to 122.8 x 106.5 um (13,082 um2). It is the space between the macro columns above the south band and below the accumulator row, less a 10 um channel along each macro edge.

The plan gave the PE array about 55% local density in a region of 8,400 um2, and the floorplan check first held it to 60%. The array region is held to at most 65% at placement instead. Timing-driven sizing in global placement takes the cells from 62.2% to about 65.3% of the free area outside the macro halos, the least density that the placer can reach, and the region is filled at about that average. Global placement therefore keeps strips of the region free, 4% of its width as a 0.4 um strip every 10 um, and the strips are taken off before legalization, so that the region ends that share below the average (63.7% in flow run flow-20, 65.6% without the strips in flow-19). A partial blockage with a density limit does not serve here, because both placers count it as a full one. The density costs neither routing nor supply: global routing ends with no overflow and detailed routing with no violation, and the static drop over the array region is at most 0.48% on VDD and 0.46% on VSS (sign-off run final-06, routing and IR drop passed).

AXI4 pins are on the north edge, descriptor and walker pins on the west, and AHB-Lite, TAP, interrupt, clock, reset, test and scan pins on the south. The east edge has none. The pins are on M4 on the west edge and on M5 on the north and south edges, and the pin placer spreads each group along its edge next to its registers. Signals route on M2 to M7, below the supply mesh on M8 and M9.

Power grid
----------

There is one supply, VDD and VSS. Standard-cell rails are on M1 and M2, straps run on M5 to M7, and the bump mesh is on M8 and M9. VDD and VSS bumps stand on a 50 um pitch in a grid centred on the die, VSS offset by half a pitch in x and y, 20 of each (positions in the Sastamala-MXU integration notes, Power). Each bump feeds the M9 straps under its 16 um pad, and sign-off is given points every 4 um along those straps as its sources, 252 for each net. The M5 to M7 straps are doubled over the array region, M5 and M7 across its width and M6 across its height. Elsewhere they keep the base pitch, also under the north band, where some 600 AXI signals need M6 and M7 tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 28 28

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - over the array region (um)
   * - M1, M2
     - along the rows
     - 0.018
     - one rail on each row edge
     - the same
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 2.7
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 2.7
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 5.4
   * - M8
     - horizontal
     - 2.0
     - 7.143
     - the same
   * - M9
     - vertical
     - 2.0
     - 7.143
     - the same

The macros' supply pins run across them on M4 and connect to the M5 straps above.

The limit is a static drop of 3% per rail at 1.25 times the sustained tile's power. Static drop scales with current, so each rail is held to 3% / 1.25 = 2.4% at the workload's power. Sign-off holds the block's own grid, from the points under the bumps down to the cells, to that figure. A parent level's drop adds to the block's, so the two share the limit, and the share that the block leaves is stated in the Sastamala-MXU integration notes (Power). An SRAM counts 3.0 mW when accessed every cycle, 0.2 mW when disabled, and in between by its access rate in the workload. The block draws about 100 mW at full load, about 3 W/mm2 on average, while the array draws at least 36 mW in its 8,400 um2, about 4.3 W/mm2. A mesh sized for the average would drop about 4.7% over the array, so the plan sized the grid for the array, with M5 to M7 straps at half the pitch there.

The built grid goes further on the top layers. M8 and M9 straps of 2.0 um stand at a seventh of the bump pitch (7.143 um) over the whole die, VSS half a pitch from VDD. Because seven is odd, a strap of each net is centred under every bump of that net and each pad covers three, and the bump rows at the die's edges meet straps of their own net. A grid with one strap a net every 50 um left those edge rows feeding nothing and dropped 5.40% on VDD (run ``ir-01`` in runs/). Each register-file macro has its own M5 strap pairs over its pin edge and three more beside it, because the core's M5 straps stop at its halo and the macro draws about 12 mA through them.

The sign-off's power check counts the macros by their Liberty power, 8.3 mW for a register file, which is more than the 3.0 mW of the count above, so its drop is on the safe side. The IR window is picked from a profile of the workload's power by step of 1,024 cycles and by 50 um tile (Chin and Nourani, "FITS", Section 2.1), in which each SRAM counts by its access rate in the step. The step with the hottest tile is the window (``make ir-profile``, ``doc/ir_profile.png``). Power and IR figures are estimates while the macros have typical-only views.

Timing budgets
--------------

Targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold is also met at FF. The period less the setup uncertainty leaves 646 ps for a flop-to-flop path.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - path
     - budget
     - derivation and plan
   * - AXI pin to first flop, flop to pin
     - about 210 ps
     - 35% of 666 ps is 233 ps, less 20 ps of uncertainty and clock OCV. Port flops in the north band, pins spread over 180 um
   * - descriptor port
     - about 346 ps
     - 55% of the period less uncertainty. Port flops in the west strip
   * - walker port
     - about 313 ps
     - 50% of the period less uncertainty. Port flops in the west strip
   * - AHB-Lite and ``irq``
     - about 1.48 ns
     - 60% of 2.5 ns less uncertainty
   * - PE first and second stage
     - 646 ps each
     - about 510 and 545 ps at SS with LVT
   * - SRAM output to flop
     - about 506 ps (estimate)
     - 646 ps less 240 ps of access time (218 ps derated by 10%), plus 100 ps of early macro clock. TLB compare and PPN select in this cycle
   * - flop to macro input
     - about 490 ps (estimate)
     - 646 ps less 55 ps of setup (50 ps derated by 10%) and 100 ps of early macro clock at SS
   * - fault flag to PE clock gates and accumulator write enables
     - one cycle, less the gates' early clock
     - N flag copies at the array's west edge, one a PE row
   * - scan shift
     - 10 ns period
     - 40% of the shift period for scan ports

Budgets at the ports have a minimum of zero, so hold is met with no help from outside. The macros' clock branch is built early so that their input hold (50 ps, 55 ps derated, plus 8 ps of uncertainty) is met by skew rather than by some 2,000 hold buffers. The branch is sized at FF, where buffers are about 0.6 times as slow as at SS, so it is about 60 ps early at FF and about 100 ps at SS. Placed timing at SS with scan flops, clock gates, OCV and uncertainty must be within 5% of the period (a WNS of -33 ps) before the first full pass.

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints stand in one file for each mode, ``func`` and ``shift``, and both read a common file with the uncertainty, derates, port budget procedures and every path exception. A mode file holds only its clocks, its two case analyses and its port budgets. The constraints that sign-off run final-06 read hold 16 exceptions: the twelve path exceptions of the common file, which apply in both modes, and the two case analyses of each mode. Each path exception starts at an asynchronous reset input or runs between two asynchronous clocks, and stands in a pair of a bound on the longest path with ``-ignore_clock_latency`` and a false path for hold. One engine period is 666 ps in ``func`` and 10 ns in ``shift``. None is a multicycle path and none is a false path between registers of one clock, so none needs a proof or a testbench assertion.

The endpoint counts of the path exceptions come from the timing audit of sign-off run final-06 at SS, which counts them for each exception and mode. Summed over the twelve exceptions and both modes they give 12,750 excepted endpoints. Sign-off run final-05 reported the same 12,750 of 110,067 timed endpoints, and final-06 was stopped before it wrote its totals. Sign-off gives no count for a case analysis, so those rows give the timing endpoints in the port's fanout, counted in a one-corner (SS) session of the layout tool on the final database of flow run flow-14. The counts stand for each of the two exceptions of a pair.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 25 25

   * - exceptions
     - mode
     - endpoints
     - purpose
     - why it is safe
   * - ``set_max_delay`` of one engine period and ``set_false_path -hold``, both ``-from rst_n``
     - both
     - 2,654 in ``func``, 3,067 in ``shift``
     - ``rst_n`` has no clock. The bound makes its assertion reach every engine reset, the synchronizers' clears and the seven port valid and ready outputs within one cycle
     - the release reaches the engine only through the two-stage synchronizer, whose output is timed as an ordinary ``clk`` path. In test mode ``rst_n`` drives the resets directly and must be held steady while clocks run
   * - ``set_max_delay`` of one ``tck`` period and ``set_false_path -hold``, both ``-from trst_n``
     - both
     - 61
     - ``trst_n`` has no clock and clears the TAP while ``tck`` may be stopped
     - IEEE 1149.1 lets ``trst_n`` rise only while ``tms`` is high, so the controller stays in Test-Logic-Reset at the first edge and no register takes the release
   * - ``set_max_delay`` of one engine period and ``set_false_path -hold``, ``clk`` to ``hclk``
     - both
     - 186
     - crossings into the fabric domain: engine status and events, the Gray count of finished tiles, handshake acknowledges and the words they hold
     - every endpoint is a two-stage synchronizer or a register that takes a held word only after its request or acknowledge has been synchronized (sign-off's crossing check). The bound keeps the bits of a Gray count and of a held word within one engine cycle of each other
   * - ``set_max_delay`` of one engine period and ``set_false_path -hold``, ``hclk`` to ``clk``
     - both
     - 53
     - slot commands, invalidations, ``stop``, the snapshot request and the event acknowledges into the engine
     - as above
   * - ``set_max_delay`` of one engine period and ``set_false_path -hold``, ``clk`` to ``tck``
     - both
     - 25
     - MBIST status and start acknowledge into the TAP's synchronizers
     - as above. The status bits change only when a run starts or ends, and the TAP reads them long after
   * - ``set_max_delay`` of one engine period and ``set_false_path -hold``, ``tck`` to ``clk``
     - both
     - 2
     - MBIST start and stop requests into the engine's synchronizer
     - as above
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - 26,818 (the scan enables of 26,462 flops and 356 clock gates)
     - functional operation holds ``scan_en`` low. Left free, the scan inputs and the clock-gate enables would be timed at speed
     - ``scan_en`` must be tied low in functional operation. The scan paths are timed in ``shift``
   * - ``set_case_analysis 0`` on ``test_mode``
     - ``func``
     - 3,421 (2,909 synchronous resets, 499 clock-gate enables, 6 synchronizer clears, 7 outputs)
     - ``test_mode`` low selects the synchronized reset. Left free, ``rst_n`` would be timed as a synchronous reset of every engine register
     - ``test_mode`` must be tied low in functional operation. The reset bypass is timed in ``shift``
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - 26,818
     - selects every scan input, so that only the shift paths are timed at 100 MHz
     - the functional paths are timed in ``func`` at 1.5 GHz
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``
     - 3,421
     - opens every clock gate and hands the engine reset to the port
     - the functional settings are timed in ``func``

The capture cycle of a scan test (``scan_en`` low, ``test_mode`` high) has no mode of its own. Its paths are the functional ones, which ``func`` times at 1.5 GHz, except the reset bypass and the clock-gate test enables, which stay constant through a test. ``scan_en`` itself changes between shift and capture, and no sign-off mode times that change because both hold it constant. The layout flow times it from its own constraints, which free ``scan_en`` with a budget of 40% of the engine period and bound its paths into the ``hclk`` and ``tck`` clock gates to one ``hclk`` period.

Power targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - limit
   * - idle power, standard cells
     - at most 15% of full load
   * - frozen on a fault, with the save and the next tile's loads running
     - at most 45% of full load
   * - flops behind clock gates
     - at least 95%
   * - SLVT cells
     - at most 35%
   * - macro enables
     - none in the idle run, none at full load on a cycle whose data goes unused, the TLB's parallel way reads aside

Testbench runs
--------------

The self-checking testbench at the top level is selected by ``test=NAME`` and checks every result against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``workload``
     - four tiles of M = 128 and K = 256 back to back at 150 cycles of memory and walk latency, printing ``FIGURE mac_utilization_pct``
   * - ``shapes``
     - M = 1 and K = 8, K not a multiple of N, M from 3 to 14 with several k-blocks, M = 8 and K = 24, rows 4 KiB and 16 KiB apart, walker responses reordered, duplicated and junk
   * - ``faults``
     - load-page fault and reissue, abort with no store, store-page fault, weight-page fault at k = 100, stale sequence number and stale epoch
   * - ``slots``
     - both slots full with a third tile queued and translated but not loading, then reissue, and a barrier tile writing over a saved tile's inputs
   * - ``late_fault``
     - a tile with one k-block whose activation page faults late, aborted with no store
   * - ``registers``
     - every register, error responses, stop, bus errors, ``TILES_DONE``, invalidation of one page and of all after a remap, a remap while the page's walk is out and answered with the old frame 400 cycles later, with ``inv_busy`` high until then, and invalidation with reads and writes outstanding
   * - ``reset_engine``
     - ``rst_n`` in mid-traffic, a descriptor offered in the reset cycle, register access during the reset, stale and duplicated walker responses afterwards, a stale epoch whose slot and ``seq`` match the new fill
   * - ``reset_host``
     - ``hresetn`` and ``trst_n`` in mid-traffic with a slot full, a write in the reset cycle and one in the first cycle after it
   * - ``tap``
     - IDCODE and BYPASS, EXTEST and SAMPLE/PRELOAD as BYPASS, ``trst_n`` with ``tck`` stopped, MBIST through the TAP
   * - ``idle``
     - no traffic, for the idle power ratio and macro enables
   * - ``frozen``
     - array frozen with the save and the next tile's loads running
   * - ``review_cases``
     - the counterexamples of the protocol models: aborts written from the fault on until one meets the slot's fill, a tile that reserves a slot before the first store of an older tile with the same tag, both slots full of load faults with a third tile waiting, the last activation row and the output rows on one slowly walked unmapped page, a second command with the same ``seq`` 0 to 11 ``hclk`` cycles behind a reissue, the walk of a shared page answered at each cycle around a second tile's lookups, a reissue in the crossing when ``rst_n`` asserts, and walks outstanding at ``rst_n`` answered after it

Each counterexample listed under Protocol models is a directed case of ``review_cases``. The walker counterexample stands in both tables and the epoch counterexample comes from both models, so the run has eight cases. Three of them reach the models' order only in part, because the ports cannot force it. The crossing keeps two slot commands more than 20 ``clk`` cycles apart at the fault controller, so the same-slot case ends with the second command checked after the first has written the slot. The block has two slots and two activation groups, so the reservation case fills both slots instead of using one of each. The walker requirement binds the system, so the walker case answers the old walk before the page is remapped, and the order in which the old answer carries a freed page is never driven.

Sign-off's faults check plants each fault of the configuration in a copy of the project and requires the named testbench run to fail. The faults bring back the second review's cases (SR-1 to SR-6 of the design review) and the protocol models' cases, break the translation and freeze timing that the RTL's assertions check (four cycles from the registered request to the registered physical address, and one cycle from the registered fault flag to every PE clock gate and accumulator write enable), and plant a stuck-at, a transition and an address decoder fault in one macro model of each type for MBIST. Assertions stay on, so some faults are caught first by an RTL assertion, and the tests were also seen to catch them with assertions off.

Protocol models
---------------

Two Murphi models in model/murphi/ check the fault protocol at the smallest size at which requests collide: two tiles, two save slots, two banks, two walk ids reused across one engine reset. ``make model`` runs them outside CI and ``make model-checks`` shows that each rule, when switched off, gives a counterexample. Both check ownership (banks, slots, reservations), data (every access uses the current translation), order (no access before its translation, no store of an aborted tile, barrier order) and deadlock.

The message model (``mxu_messages.m``) has the host, sequencer, load and store AGUs, TLB, walker and fault controller as agents exchanging messages in unordered mailboxes, and any message that an agent's state does not expect is an error. The pipeline model (``mxu_fault_pipe.m``) advances the fault controller's three stages, the TLB's lookup stages and walk trackers, the slot and bank tables and the tiles one clock cycle per step, with only the stalls stated above.

In the message model a deadlock is a state in which no step is possible while a tile is still live. The pipeline model has a clock step in every state, so it checks instead that from every reachable state the cycles can go on to a state in which every tile has finished, and that no stall lasts more than two cycles. The walker, the host and ``rst_n`` act freely in both, within bounds. In the message model the host sends at most three descriptors, the last only after the one engine reset, maps one page and unmaps one. In the pipeline model each tile runs once before and once after the reset. The times below are with four threads.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - model
     - states
     - time
     - leaves out
   * - message model
     - 22,892,338
     - 198 s
     - more than one load part per tile (so resume points other than the first k-block and the store), TLB replacement, duplicated walker responses, invalidation of all entries, ``hresetn``, AXI latency (an access is one step), the stop command
   * - pipeline model
     - 1,796,006
     - 117 s
     - data loads and the array (a tile computes for two cycles), activation groups, the barrier, host page mapping (the walker answers with or without fault freely), invalidation, the deferral of a fill to a cycle without a lookup

Writing and running the models settled four points, which are now part of this specification.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - counterexample or result
     - rule
   * - The host aborts a slot after the save has written it but before the sequencer has released the bank. The bank is then held by a tile with no slot, and the abort can reach the sequencer before the save's completion.
     - The slot turns full in the same cycle in which the bank is released (Fault protocol, rule 7).
   * - A tile's first store releases its reservation by tile, and a new tile with the same tag reserves a slot before the release arrives, so the release frees the new tile's reservation.
     - The release names the slot (rule 4).
   * - A walk that read a page-table entry before an unmap is answered after ``rst_n``. A new walk of the same page reuses the id and accepts the answer, so the TLB holds a translation to a freed page.
     - A page-table change completes only after the walker has answered the walks that read the old entry (Sastamala-MXU interface, Walker protocol).
   * - The pipeline model passes with no stall on reservations.
     - The same-slot stall is the only one (Fault controller pipeline).

``make model-checks`` switches each rule off in turn and requires a counterexample. Each of them is a directed case of the ``review_cases`` run.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - rule switched off
     - model
     - counterexample
   * - loads only after the reservation
     - message, one slot and one activation group
     - Tile 1 reserves the slot while tile 0 loads ahead into the only group. Tile 1 has a bank but no group, and tile 0 waits for the slot: deadlock with no fault at all.
   * - first store after every page
     - message
     - A tile's load and store pages are the same page, unmapped. The store starts while the load lookup is still walking, and the load then faults after the tile started to store.
   * - epoch in the command
     - message and pipeline
     - Slot 1 fills with sequence number 1 and a reissue is written. ``rst_n`` follows, a new tile fills slot 1 again as number 1, and the command reissues the new tile.
   * - walker answers before a page-table change completes
     - message
     - The counterexample in the table above.
   * - same-slot stall
     - pipeline
     - A reissue is in stage 2 when the host, still reading the slot as full, writes a second command with the same number. The second reads the slot in the cycle in which the first writes it and acts on a slot that is no longer full.
   * - walk matchable after its fill
     - pipeline
     - Two tiles look up one page. The fill lands after the second lookup read its set, the lookup finds no tracker, and a second walk starts for a page that the TLB holds.

MBIST status word
-----------------

In release 1.0 the MBIST result word ``{fail[21:0], pass, done}`` crosses into ``tck`` through 24 separate two-stage synchronizers, so one capture of MBIST_STATUS can show ``done`` before ``pass`` and the fail bits. Since release 1.1 only ``done`` passes a synchronizer (``u_tap.u_done_sync``), and a 24-bit status register in ``tck`` (``u_tap.status``) loads ``pass``, the fail bits and its own ``done`` in one edge. The load needs the engine's word to be stable from the edge that first samples ``done`` until the load, so the engine changes ``pass`` and the fail bits only in the cycle that sets ``done``, keeps them through ``rst_n`` and a start, and holds them by their own enable when test mode opens the clock gate. ``done`` still clears on ``rst_n`` and on a start. The status register loads while the synchronized ``done`` is high, its own ``done`` is 0, no start request is outstanding and no start is pending. A start is pending from the Update-DR that starts a run until the synchronized ``done`` has been seen low, because an old ``done`` can still stand in the synchronizer after the engine has cleared it. The register clears while the synchronized ``done`` is low, at that Update-DR, in Test-Logic-Reset and on ``trst_n``. The RTL assertion ``status_matches_result`` checks at every ``tck`` edge that the register, while its ``done`` is set, equals the engine's word.

Sign-off's crossing check takes ``u_mbist.done`` as a synchronizer source and ``u_mbist.pass`` and ``u_mbist.fail`` as qualified data gated by ``u_tap.u_done_sync.q``. The ``clk`` to ``tck`` paths keep their bound of one ``clk`` period and no hold check, now with the qualified status register as the reason.

Release 1.1 made this change as a functional ECO on the routed 1.0 layout: the RTL, testbench and constraint changes were patches in ``eco/``, the cells to change were found by simulating both synthesized netlists and the routed one on the same random words, and ``eco/eco1.tcl`` removed 160 cells and placed and routed 163 new ones with every 1.0 cell fixed, signed off as ``mxu_eco1`` with a frozen table. The block's RTL and constraints now contain the change, and its layout is built from them, so the ECO's scripts, patches and configuration are outside the build. They run at the commit of tag ``v1.1``.

The RTL also carries two assertions on clock-gate enables, which synthesis does not read. An entry of a load-order queue may have its
clock open only in the cycle it is allocated and while it holds a lookup, which the queue's pointers
tell apart from the entry's own busy flag. An array row may have its data clock open only while a
valid row is in it, from ``r`` to ``r + N + 1`` cycles after ``in_valid`` by the tag line's valid
bits, which do not pass through the skew lines. Each of the two mutants that survive the mutants
check opens one of these gates with no new data for its registers. Planted in the RTL as faults,
each fails the bench by its assertion. The mutants check itself simulates Yosys's
netlist of the mutated RTL, which keeps no assertion, so the two stay survivors there.

Speed grade 1.6 GHz (release 1.2)
---------------------------------

HBM3's 6.4 Gb/s speed bin feeds the NoC at a quarter of its pin rate, 1.6 GHz, and the NoC stop runs on the engine clock without a ratio, so the engine gets a grade at a 625 ps period, ``mxu_1g6``. The grade drops into the same NPU tile as release 1.1. It keeps the function of release 1.1, ECO 1 included, the ports and their pin edges, the 22 macros, the outline (die 229.824 x 177.390 um), ``hclk`` at 2.5 ns and ``tck`` at 20 ns, the modes ``func`` and ``shift``, scan, MBIST and the TAP. Every target of this specification holds at the new period, and none is relaxed. The grade has its own layout from synthesis; release 1.1 keeps its layout, and both are signed off side by side.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

Targets hold at SS with 5% OCV on cells and wires (10% on the SRAM macros, which have a typical view only), 20 ps of setup and 8 ps of hold uncertainty, and hold also at FF. A flop-to-flop path has 625 - 20 = 605 ps, 41 ps less than at 1.5 GHz. Port budgets stay shares of the period; the share outside the block is the neighbour's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - port group
     - outside
     - inside
     - note
   * - AXI4 master ``m_axi_*``
     - 65%, 406 ps
     - 35%, 219 ps
     - about 199 ps for logic after uncertainty; 14 ps less than at 1.5 GHz
   * - descriptor ``desc_*``
     - 45%, 281 ps
     - 55%, 344 ps
     -
   * - page walker ``ptw_*``
     - 50%, 313 ps
     - 50%, 313 ps
     -
   * - ``scan_en``, ``test_mode``, engine scan ports in ``func``
     - 40%, 250 ps
     - 60%, 375 ps
     - ``scan_en`` and ``test_mode`` are held at 0 in ``func``
   * - AHB-Lite ``ahb_*``, ``irq``, fabric scan ports
     - 40% of 2.5 ns, 1,000 ps
     - 1,500 ps
     - unchanged, ``hclk``
   * - TAP ``tms``, ``tdi``, ``tdo``
     - 40% of 20 ns, against the ``tck`` pin
     - 12 ns
     - unchanged
   * - every port in ``shift``
     - 40% of 10 ns
     - 6 ns
     - unchanged
   * - ``rst_n``
     - bounded to one ``clk`` period, 625 ps
     -
     - no hold check

The crossings between ``clk`` and the other clocks stay bounded to one ``clk`` period, now 625 ps.

Power basis
~~~~~~~~~~~

An SRAM's access energy is the one that the 1.5 GHz figure implies, 3.0 mW / 1.5 GHz = 2.0 pJ an access. At 1.6 GHz a macro accessed every cycle counts 3.2 mW, a disabled one still 0.2 mW, and one in between by its access rate. The IR limit applies at 1.25 times the grade's own sustained power, and the IR window comes from the grade's own workload profile. The idle and frozen ratios, the gating share and the memory-enable rules are measured again on the grade's layout.

Threshold-voltage budget
~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells may be at most 35% of the cells. The flow keeps its own budget of 33% and counts as the cell check does: every standard cell with a threshold, taps, fillers, decaps and macros left out. With the budget on, placement moves every cell on the worst path of each failing endpoint to SLVT (registers, latches, clock gates and ties keep theirs), as far as the budget has room, before setup repair; after each repair, SLVT cells over the budget go back to LVT, those with the most slack first. The ECO stage's move of the last late paths to SLVT counts against the same budget. Leakage at TT is about ten times higher for an SLVT cell than for an LVT cell, so the idle ratio is taken again. The block and the grade both use the budget.

Failing paths by class
~~~~~~~~~~~~~~~~~~~~~~

The routed layout of release 1.1, timed at SS on its sign-off extraction against the grade's constraints (run ``1g6-t0``, ``runs/1g6-01-timing-at-625.rst``), fails on 1,356 endpoints, worst -37.7 ps. By class, with the endpoints under 0 ps and the worst slack: the PE's second stage 620 (-37.7 ps) and first stage 98 (-23.4 ps); the TLB 175 (-31.3 ps); the weight buffer's macro inputs 124 (-34.6 ps), the activation buffer 69 (-29.3 ps) and the accumulators 85 (-26.5 ps); the address generators 84 (-32.3 ps); MBIST's bus into the compare registers and the accumulators' inputs 15 (-31.2 ps); the AXI port 80 (-26.5 ps), 73 of them on pin paths. The grade's own placements are counted the same way (``make grade-period-report`` on a placed database, ideal clocks and estimated wires).

RTL changes
~~~~~~~~~~~

Each change is a patch of its own in ``grade/``, applied in the order of ``GRADE_PATCHES``, and each answers the class named with it. The patches apply to the block's copy with every mend that followed release 1.1, and none of them takes a mend out. Where a patch rewrites logic that a mend changed, the rewritten logic keeps the mend. The load address generator's registered start addresses leave the slot's loaded flag and the end of a faulted job as the mends set them, the store address generator's registered queue head leaves the pre-check lookups' live bits alone, and the weight and activation buffers with registered heads still report a beat as staged until it is written. The grade's layout on these sources (``1g6-f18``) misses setup at SS by 26.7 ps: the write slots' select registers, between the ``m_axi_wready`` and ``m_axi_wdata`` budgets, are clocked 25 ps after the mean arrival. Its earlier layout ``1g6-f15``, signed off on the RTL of release 1.1, is not the design of these sources.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - patch
     - class and report
     - change
   * - ``period.patch``
     - all
     - ``clk_period`` 625 in the copy's constraints.
   * - ``array.patch``
     - PE second stage, 620 endpoints in ``1g6-t0``, 158 still under 0 ps after Vt in placement ``1g6-p1`` (-36.2 ps)
     - The partial sum goes up each column as a sum word and a carry word (``psum_q``, ``psum_carry_q``, whose bit 0 is always 0 and is not stored). Each PE adds its registered product pair with a 4:2 compressor (two 3:2 rows) and no carry-propagate adder. One parallel-prefix adder a column (five levels of generate and propagate) resolves the pair where the column leaves the array, registered as the first stage of the deskew, so column c has N - c deskew stages. ``ARRAY_LATENCY`` is 2N + 2 = 18; the input skews, the row clock gates and the busy window (N + 1) are unchanged, because a PE still takes one cycle a row. 1,984 carry flops, 256 adder flops and 12 tag flops are added, 64 adders of 32 bits removed and 8 added. A first version used the synthesized ``+`` for the column adder, which synthesis built as a ripple of full adders (-51.2 ps at placement ``1g6-p5``, -74.0 ps with carry select in ``1g6-p6``); the prefix adder took it to -4.3 ps after the ECO stage (``1g6-f7``).
   * - ``tlb.patch``
     - TLB, 108 endpoints after Vt in ``1g6-p1`` (-28.3 ps): request slots, ``s1_set``, ``s1_vpn`` and the order queues' PPN from the walkers' state, the prefetcher's address add, the room flags
     - The next request and the next fill are registered one cycle ahead as one-hot selects; stage 3 keeps the stage-2 match as a one-hot select; free walks are counted a cycle ahead in four registered groups; the prefetcher registers its stride, last row and next page, and adds by carry select.
   * - ``agu.patch``
     - address generators, 31 endpoints after Vt in ``1g6-p1`` (-24.6 ps): ``addr_va``, ``check_va``, ``ctx_va_q``, ``ctx_open`` and kin
     - Job start addresses and the selected stride are registered before they are used, addresses are held from bit 5 up (their low five bits are always 0), the 48-bit adds are carry-select adds, and the row queue's head is registered with a bypass.
   * - ``mbist.patch``
     - MBIST bus, 15 endpoints in ``1g6-t0`` (-31.2 ps), 5 after Vt (-8.6 ps)
     - MBIST's enable, write data, background and expected-value registers have a copy for each macro group (TLB, activation buffer, weight buffer, accumulators, save memories), loaded by the original's next-value logic in the same cycle.
   * - ``buffers.patch``
     - weight buffer 124 (-34.6 ps) and accumulators 85 (-26.5 ps) in ``1g6-t0``; activation buffer 22 after Vt in ``1g6-p1`` (-18.3 ps)
     - The head slot and beat, and a one-hot select of each macro's write data, are registered; the activation buffer's head and next rows and a 16-way one-hot data select are registered; the accumulators' window and write-stage choice is a registered one-hot select a macro.
   * - ``reset_gate.patch``
     - AXI port, reset-gated outputs: ``u_rst_sync.q`` to ``m_axi_rready``, ``wvalid``, ``awvalid``, ``arvalid`` (4 endpoints, -5.8 ps in sign-off run ``1g6-s7``)
     - The AXI port's AND on its valid and ready outputs takes its own reset synchronizer (``u_axi_rst_sync``), cleared by ``rst_n`` as the engine's is and fed by the engine's synchronized reset, so it releases two cycles after the engine and is never high while the engine is in reset; ``m_axi_bready`` is this gate alone. The gate no longer hangs behind the engine's reset tree. While it is still low after the release the slots only wait. In test mode the gate follows ``rst_n``. Sign-off's ``slack`` still found ``m_axi_wvalid`` from this synchronizer 3.1 ps short at SS (run ``1g6-01``); the ECO stage's clock buffer for port registers (below) closed it (run ``1g6-02``).

The AXI port keeps the structure of release 1.0 (review findings SG-01 and SG-02). Inputs are captured by registers at the pins, outputs come from the two-entry slots through registered select copies, one a 32 bits, and the five valid and ready outputs keep the AND with the engine reset. A version with complementary select pairs, so that each output bit is one and-or gate, put an inverter on each ready's path into the complement copies and made those paths worse (``runs/1g6-02-closure-trials.rst``); it is not used.

Flow for the grade
~~~~~~~~~~~~~~~~~~

These features of the flow were first set for the grade. Since the block's layout is built from its own sources with the MBIST status change, the block's settings (``flow/settings.tcl``) turn them on as well. Both layouts use the same settings but one: the grade keeps no free strips in its array region (``grade/settings.tcl``), since its cells fill the free area at about 69% on average. The features are:

- the threshold-voltage budget above, with registers on late paths allowed into SLVT;
- a band of 16 rows (4.32 um) under the north pins that holds every register of the AXI port's slots and its read and response capture registers. The placer keeps other cells out of a region, so the band is only as high as these registers need;
- useful skew in the ECO stage on internal registers only: registers on port paths keep their place in the tree, near the mean arrival that the port budgets count from. A port register moves one buffer up only when that brings it nearer the mean, and when its input setup slack and output hold slack exceed the shift that the move takes and the ECO stage's margins; where one buffer up would take it farther from the mean, it may instead take a clock buffer of its own (``BUFx3_ASAP7_75t_L``) on that net, kept only if it then stays within 20 ps of the mean. This takes the AXI port's reset synchronizer, which sits by the engine's near the die's centre, from 364.1 to 354.3 ps at the slow corner (mean 367.5 ps), and closes its path to the five reset-gated outputs at the north pins. Moving the synchronizer north instead puts the asynchronous ``rst_n`` path from the south edge across the die (``1g6-s9``, -93.5 ps);
- after the ECO stage's hold repair, the cells of paths that still miss setup take SLVT, and go back where a hold path through them falls under the margin;
- one hold buffer comes out of each path that still misses setup where the hold slack through it at each corner exceeds that buffer's own delay there and the margin, because the stages before the ECO pad hold on estimated wires and with their own margins.

Results
~~~~~~~

The whole sign-off run ``1g6-01`` on flow run ``1g6-f14`` ended SIGNOFF OPEN with one end, ``m_axi_wvalid``, -3.1 ps at SS (``runs/1g6-03-signoff-01.rst``). With the port clock buffer above, flow run ``1g6-f15`` gives SIGNOFF PASS in the whole run ``1g6-02`` (``--record``, ``runs/1g6-04-signoff-02.rst``): 30 checks passed, setup +0.6 ps at SS (``m_axi_awready`` into the AW slot's ``port_slot``), hold +2.8 ps at FF, the IR drop 1.39% on VDD and 1.47% on VSS, port registers within 17.6 ps of the mean, and every fault caught. One of the project's own checks still misses on the grade. Starting utilization at the fixed die is 64.37%, above the 62% +- 1 of the own check: the outline was fixed at 62% for release 1.0's netlist, and the grade keeps it, while the array's carry-save registers and the deskew stage that SG-03 asks for add 654 um2 (1.64 points) by themselves, and the other patches 309 um2 more. The TAP test's timing checks at FF first showed two hits on the second stages of the two reset synchronizers, where the bench's ``rst_n`` rises 15 ps after a clock edge at their pins. The kit's cell model states that removal check as a hold check of ``RESETN`` against ``CLK``; the project's models now state it as the removal check it is, and the TAP check lets a synchronizer's stages take the removal or recovery of their shared asynchronous reset, since each later stage holds its reset value through the release (``checks/timing_hits.py``; a data hold hit at a second stage and a removal hit on any other register still fail). With that, TAP and MBIST pass on the grade's netlist at SS and FF. With the utilization open, release 1.2 is not made, and release 1.1 stays the release.
