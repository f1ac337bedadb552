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

A result row is added to its accumulator bank over three cycles: the bank row is read, the sum is formed, and the row is written. The first k-block of a tile that was not restored writes without reading. Row m of k-block j + 1 reaches the accumulators at least 15 cycles after row m of k-block j, so a row is never read before its previous sum is written and no other idle cycles are needed.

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

A tile's weights are read in two parts. The beats of its first k-block come first (beats 0 and 1 for a tile that starts at k-block 0), then its first activation group, then the remaining weight beats, then the other groups in order. The command of a k-block is sent only after its weight beats and its activation group have been issued without fault. The store address generator queues and translates a tile's rows ahead of its final sums and reads each row as soon as its final sum is written, one row per cycle. The accumulators keep the last four final rows of a tile in a window, and a store read that finds its row there is answered without the bank's read port, which the read-modify-write of the last k-block still holds. A final row is written into the bank only when a later final row takes its window entry before the row was read. Every external read of a row still in the window is answered from the window, so a save after a store-page fault reads the same sums. Each row of a tile is read at most once, because no tile is saved after its first store, and a row read from the window is never written into the bank. The port keeps up to 128 writes outstanding, so the last tile's 128 rows leave back to back.

The workload run measured 16,937 cycles, 96.7% (bench run ``test=workload`` at commit e8ac7e7): 336 cycles from the first descriptor to the first array row, 39 cycles while the first group lands, no bubble between k-blocks, groups or tiles, and 178 cycles from the last array row to the last write response. The table above is the plan's estimate. The measured tail is shorter and the start-up longer, because the first walk, the first memory round trip and the first group's landing cannot overlap.

Memories
--------

All 22 macros are on ``clk`` and sit behind wrappers that add the MBIST multiplexer. Read data is valid the cycle after the enable. No macro is enabled in a cycle whose data goes unused, except the TLB's four parallel way reads.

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

The activation macros have one port. Because the array reads k-block j of row m from macro (m + j) mod 4, its read moves to the next macro every cycle. A beat's four words are written from a staging buffer of a few beats into the three macros that the array is not reading, and the fourth word follows in the next cycle. Each weight macro holds one slot, and a k-block's feeder read wins over a write to the same macro. The two save slots share the four save macros, so the fault controller copies one bank at a time.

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

The clocks are asynchronous to each other, and clock names in the constraints equal the port names. Uncertainty is 20 ps for setup and 8 ps for hold on every clock. Single bits cross through two-flop synchronizers, slot state and counters cross as Gray codes or with a request and acknowledge handshake, and the TAP starts MBIST with a handshake.

A reset of one domain alone is legal, and while a domain is in reset no port that it owns accepts a transfer.

Engine reset
~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer whose flops clear asynchronously. ASAP7 has no scan flop with an asynchronous reset, so the other engine flops use a synchronous reset from the synchronizer's output, and in test mode the port drives it directly. Every valid and ready output of an engine port is gated by the synchronizer's output, so it falls in the cycle in which ``rst_n`` asserts and not one edge later. ``rst_n`` is asserted together with the reset of the neighboring NoC stop.

In mid-traffic, the reset drops every queued descriptor, running tile, save slot, reservation, TLB entry and walk tracker. Transactions in the NoC stop are lost with it, and walker and AXI responses that arrive while the reset is asserted are dropped. The ``hclk`` side counts the reset in ``EPOCH`` and sets ``rst_seen``, and a slot command in the crossing is dropped with ``cmd_err``. The walker is not reset and may answer old walks later, which the id and VPN match handles (see Translation).

In the first cycle after the synchronizer releases, ``desc_ready`` is high and a descriptor offered then is taken. The first walk may reuse any id.

Fabric reset
~~~~~~~~~~~~

AMBA releases ``hresetn`` synchronously to ``hclk``, so the AHB-Lite slave resets from the port directly and only its crossing logic uses a synchronizer. All fault and slot state is in the engine, so during ``hresetn`` alone the engine goes on, tiles still fault into slots and commands cannot arrive. Every ``hclk`` register returns to its reset value, ``EPOCH`` included. In the first cycle after release a transfer is taken, and the slot registers and ``irq`` show the engine's slots as they are. A host must discard commands prepared before an ``hresetn``, because the restarted ``EPOCH`` can match an older snapshot.

Test reset
~~~~~~~~~~

IEEE 1149.1 requires an asynchronous TRST that works with TCK stopped, so the TAP's state, instruction register and TDO enable are flops with an asynchronous reset on ``trst_n``, and they are not scanned. During ``trst_n`` alone the TAP is in Test-Logic-Reset and an MBIST run is stopped through the handshake. After release the instruction is IDCODE and the first ``tck`` edge is taken by the controller.

Modes
-----

``func`` runs all three clocks at speed. ``shift`` is full-scan shift at 100 MHz on ``clk`` and ``hclk`` with ``scan_en`` and ``test_mode`` held at 1. Scan uses mux-D flops in 17 chains, 16 on ``clk`` and one on ``hclk``, balanced within 10%, so no chain changes clock. Clock gates pass the clock while ``scan_en`` or ``test_mode`` is high, and at least 95% of the flops sit behind a clock gate. The TAP is not scanned.

MBIST runs March C- on every macro at speed on ``clk``. It is started and read through TAP instructions (MBIST_CTRL and MBIST_STATUS), and a run starts only when nothing is admitted or in flight and both slots are free, because it overwrites the save macros. The TAP follows IEEE 1149.1 for its controller, instruction register, BYPASS and IDCODE. The ports are not package pins, so there is no boundary-scan register, and EXTEST and SAMPLE/PRELOAD select BYPASS. This is the one deviation from the standard.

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
5. A tile with the ``barrier`` bit starts no load and no store until every tile accepted before it has stored or been aborted. It may reserve its slot and take a bank while it waits. Tiles without the bit may complete in any order.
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

The outline is a rectangle near 1.3:1 at 62% starting utilization, counting standard cells and macros over the core, and it is fixed at RTL freeze from the synthesized netlist. The first estimate is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - 80,000 cells at about 0.12 um2
     - 9,600
   * - 10 fakeram_256x64 at 702.2
     - 7,022
   * - 4 fakeram7_128x64 at 361.2
     - 1,445
   * - 8 fakeregfile_128x64 at 280.9
     - 2,247
   * - total
     - 20,314
   * - core at 62%
     - 32,765

At 1.3:1 that is 206.4 x 158.8 um, so the die is about 207 x 159 um. About 22,200 um2 remain outside the macros for 9,600 um2 of cells, 43% on average. The array region takes 4,560 um2 of cells in about 8,400 um2 (55%), and the channels hold the rest at about 36%.

Every macro has its pins on one vertical edge on M4. Macros are placed in back-to-back pairs with their pins facing outward into channels of about 10 um, so no row is lost between the two macros of a pair, and every macro of a kind has the same orientation within its column. A pair of fakeram_256x64 is 33.4 um wide, which sets the width of the west and east columns.

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

   * - region
     - contents
     - first estimate (x, y in um)
     - reason
   * - north band
     - AXI port registers, R data over the north-west, W data over the center, AR, AW and B in the north-east
     - full width, y 146 to 159
     - 210 ps from pin to flop
   * - west column
     - from the south, two TLB pairs, then two activation pairs
     - x 9 to 43, TLB y 2 to 50, activations y 55 to 145
     - TLB beside the walker pins, activations between the AXI band and the array's west edge
   * - north-center
     - four accumulator pairs in one row with 9 um channels
     - x 48 to 160, y 112 to 146
     - partial sums leave the array's north edge and stores go north
   * - east column
     - from the south, the weight pair, then two save pairs
     - x 165 to 199, weights y 2 to 44, save y 55 to 145
     - save beside the accumulators, weights enter the array's east edge
   * - center
     - PE array at about 55% local density
     - about 96 x 87, x 60 to 156, y 12 to 99
     - the hot spot, kept off the AXI band
   * - west strip
     - descriptor and walker port registers
     - x 0 to 9
     - next to their pins
   * - channels and bands
     - TLB, AGUs and sequencer in the west channel and the south-west, accumulator datapath between the array and the accumulator row, registers, TAP and MBIST controller in the south band
     -
     - short paths to the macros and pins they serve

The TLB pairs need 2 x 21.6 um plus a channel, 48 um, and the activation and save pairs 2 x 42.0 um plus a channel, 90 um. The accumulator row needs 4 x 16.7 um plus three channels of 9 um, 94 um of its 112 um. The floorplan script checks these against the LEF sizes before the outline is fixed. AXI4 pins are on the north edge, descriptor and walker pins on the west, and AHB-Lite, TAP, interrupt and scan pins on the south. Signals route on M1 to M7.

Power grid
----------

There is one supply, VDD and VSS. Standard-cell rails are on M1 and M2, straps run on M5 to M7, and the bump mesh is on M8 and M9. VDD and VSS bumps stand on a 50 um pitch, VSS offset by half a pitch in x and y, and each bump feeds the M9 straps under its pad, which are the sources that sign-off is given. M6 and M7 straps are denser over the array and sparser under the north band, where some 600 AXI signals need those tracks.

The limit is a static drop of 3% per rail at 1.25 times the sustained tile's power. Static drop scales with current, so each rail is held to 3% / 1.25 = 2.4% at the workload's power. The block is one level fed straight from its bumps, so the whole limit is its own. An SRAM counts 3.0 mW when accessed every cycle, 0.2 mW when disabled, and in between by its access rate in the workload. The block draws about 100 mW at full load, about 3 W/mm2 on average, while the array draws at least 36 mW in its 8,400 um2, about 4.3 W/mm2. A mesh sized for the average would drop about 4.7% over the array, so the plan sized the grid for the array, with M5 to M7 straps at half the pitch there.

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

``make bench-faults`` runs the directed tests of the second review's cases (SR-1 to SR-6 of the design review) and the protocol models' cases against copies of the RTL, each with the fault that brings its case back, with assertions off. Every faulted run must end in BENCH FAIL and the same tests on the RTL in BENCH PASS.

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
