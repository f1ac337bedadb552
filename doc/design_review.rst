Design review
=============

The plan was reviewed against the requirements before any design work, and again later from the plan and the requirements alone. Every row below is a failing case worked through the plan as it stood, with the fix now in the Sastamala-MXU specification and the testbench run (``test=NAME``) or flow step that covers it. Rows DR-01 to DR-15 come from the first review and rows SR-1 to SR-6 from the second. Each second-review case is also a fault of the sign-off configuration: sign-off plants the fault that brings the case back in a copy of the project, and the named testbench run must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Walk id 0 is outstanding when ``rst_n`` is pulsed alone. A walk after the reset reuses id 0 for another page, and the old response fills it, so loads and stores go to the wrong physical page.
     - high
     - The response echoes its VPN (``ptw_rsp_vpn``) and is accepted only when id and VPN match an outstanding walk that is not stale.
     - ``test=shapes`` (reordered, duplicated and junk responses), ``test=reset_engine`` (stale responses after ``rst_n``), message model
   * - DR-02
     - Both save slots hold faulted tiles, a completed tile then faults on its store page and the next tile on a load page. No slot is free and a reissue needs a free bank, so only an abort ends the hang.
     - high
     - A tile enters a bank only with a reserved save slot, which is released at its first store or on abort.
     - ``test=slots``, both protocol models
   * - DR-03
     - A fault during ``hresetn`` alone is lost because the registers and ``irq`` come back at reset values. After ``rst_n`` alone the host reissues a slot that no longer exists.
     - high
     - Slot state is kept in the engine and ``irq`` is a level derived from it. ``rst_n`` sets the sticky ``rst_seen`` bit, and commands carry the slot, its sequence number and the epoch.
     - ``test=reset_engine``, ``test=reset_host``, ``test=faults``
   * - DR-04
     - With one weight row per page and a fault at k = 100, k-blocks 12 to 15 have all their activations and would run with stale weights, so the saved resume point is wrong.
     - high
     - The resume point is the first k-block whose activations or weights are incomplete, and only the faulting tile stops loading.
     - ``test=faults``
   * - DR-05
     - With TCK stopped a synchronously reset TAP ignores ``trst_n``, and an AHB write in the first ``hclk`` cycle after ``hresetn`` is lost behind a synchronizer.
     - medium
     - TAP state, instruction register and TDO enable reset asynchronously on ``trst_n``. The AHB-Lite slave resets directly from ``hresetn``.
     - ``test=tap``, ``test=reset_host``
   * - DR-06
     - At the LEF sizes the planned macro rows need 244 um on a 207 um die, and the west column has no room for the TLB.
     - high
     - Macros stand in back-to-back pairs with pins outward, in a west column, a north-center row and an east column, checked against the LEF sizes.
     - floorplan step and floorplan check
   * - DR-07
     - Every beat writes all four single-port activation macros while the array reads one of them each cycle, so a tile takes 5,120 cycles (80%).
     - high
     - K-block j of row m is stored in macro (m + j) mod 4. Beats are staged and written into the three macros not being read, the fourth one cycle later.
     - ``test=workload``, single-port assertion in the activation buffer, active in every run
   * - DR-08
     - ``rst_n`` falls just after an edge while ``desc_ready`` is high. The synchronous reset keeps it high at the next edge, so the source sees a descriptor accepted that the cleared queue drops.
     - high
     - Every valid and ready output of an engine port is gated by the asynchronously asserted synchronized reset.
     - ``test=reset_engine``
   * - DR-09
     - An early macro clock sized at SS is only about 37 ps early at FF, which leaves about -8 ps of hold on some 2,180 macro input pins.
     - medium
     - The early branch is sized at FF, and setup into macro inputs is budgeted at 490 ps.
     - clock tree step, hold sign-off at FF
   * - DR-10
     - Four walk ids and 64 outstanding reads give about 950 cycles of start-up against a budget of 862, so utilization is 94.5%.
     - high
     - 16 walks and 160 reads outstanding, the weight page first, and k-block 0 and the last stores row by row.
     - ``test=workload``
   * - DR-11
     - With 4 KiB output strides a tile needs 136 walks, which four ids take 5,100 cycles to finish. With 16 KiB strides the output pages fall into 32 sets and are evicted before the store.
     - high
     - 16 walk ids and a set index of VPN[6:0] XOR VPN[13:7].
     - ``test=shapes`` (rows 4 KiB and 16 KiB apart)
   * - DR-12
     - A walk fill lands one cycle after a lookup of the same page read its set. The lookup misses, finds no tracker and walks again, leaving two ways with one tag.
     - low
     - A walk stays matchable until every lookup that read its set before the fill has retired.
     - ``test=shapes``, pipeline model
   * - DR-13
     - A complete 8x8 multiply with its carry-propagate add takes about 960 ps at SS with RVT against 646 ps.
     - high
     - The product is registered in carry-save form and the carry-propagate add moves to the second stage.
     - synthesis and placed timing at SS in ``func``
   * - DR-14
     - The array draws at least 36 mW in about 6,400 um2, and a grid sized for the average density drops about 4.7% over it.
     - high
     - The array region is spread to about 96 x 87 um, with M8 and M9 straps at 2.0 um and half pitch over it and M5 to M7 to match.
     - power grid step, IR-drop sign-off
   * - DR-15
     - 38,000 cells in 80 x 80 um are placed at 71% before scan and up to 88% after, where legalization loses about 130 ps.
     - medium
     - The array region is planned at about 55% local density.
     - placement step, floorplan check (array density at most 60%)
   * - SR-1
     - Tiles A and B fill both slots while tile C, loading ahead, holds both activation groups. A is reissued and gets a bank but no group, and C cannot compute without a slot, so the engine hangs with every page mapped.
     - high
     - A tile's data loads start only after its save slot is reserved, and loads are issued in compute order. Translation may still run ahead.
     - ``test=slots`` (third tile queued and translated, no read while both slots are full), message model
   * - SR-2
     - The host unmaps a finished tile's output page and maps the same VPN elsewhere. The next tile's store hits the old TLB entry and overwrites a freed physical page with no fault.
     - high
     - ``TLB_INV`` invalidates one page or all entries, marks walks in flight stale and completes only after the stale walks have answered and the AXI transactions that were outstanding at the command have finished.
     - ``test=registers`` (walk in flight answered with the old frame after a remap, drain of outstanding reads and writes), message model
   * - SR-3
     - A tile with one k-block stores row 0 while the walk for activation row 100 is outstanding. The walk faults after the slot was released, and an abort leaves part of the result in memory.
     - high
     - The first store waits until every activation, weight and output page of the tile has translated without fault.
     - ``test=late_fault``, message model
   * - SR-4
     - Tile B stores over the activations of tile A, which faulted and was saved. The reissued A loads B's results and stores a wrong answer with no error.
     - high
     - The descriptor barrier bit holds a tile's loads and stores until every earlier tile has stored or been aborted. Without it, tiles may complete in any order.
     - ``test=slots`` (barrier tile), message model
   * - SR-5
     - With M = 8 and K = 24, the weight shift of k-block 2 overlaps the switch marker of k-block 1 in the east columns, so short tiles compute with wrong weights.
     - high
     - Consecutive k-block starts are at least 2N-1 = 15 cycles apart, with the weight shift skewed by row.
     - ``test=shapes`` (M = 8, K = 24 and other short tiles)
   * - SR-6
     - ``rst_n`` resets the slot fill counts, so a delayed abort for slot 0 with sequence number 1 matches a new tile that faulted into slot 0 after the reset and aborts it silently.
     - high
     - Commands carry the ``EPOCH`` count of engine resets, kept in the ``hclk`` domain, and a command in the crossing when ``rst_n`` asserts is dropped and flagged.
     - ``test=reset_engine`` (same slot and ``seq`` across the reset), ``test=faults``, both protocol models

ECO 1: coherent MBIST status
----------------------------

The change of release 1.1 was reviewed against the requirements, the 1.0 RTL of the TAP, MBIST and synchronizer, and sign-off's frozen, crossings and equivalence checks. Each row below is a failing case of the ECO plan as it stood, with the fix in the ECO and what covers it. The ECO's testbench, mutants and faults are built from the patched copy of the sources (``make eco1-src``), and its sign-off configuration is ``mxu_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-01
     - A run ends and a ``tck`` edge samples ``done``. The host stops ``tck``, ``rst_n`` alone clears ``done``, ``pass`` and ``fail``, and ``tck`` restarts. The status register then sees the synchronized ``done`` for the first time and loads the cleared word, so a good memory reads ``done`` 1 and ``pass`` 0.
     - high
     - ``rst_n`` leaves the result word alone. The engine clears only ``done`` on ``rst_n`` and on a start, and changes ``pass`` and ``fail`` only on the edge that sets ``done``, so the word that the TAP loads is the last finished run's.
     - ``test=tap`` of the ECO testbench (``rst_n`` pulsed with ``tck`` stopped between the synchronizer's first sample and the load). A copy of the ECO RTL whose ``rst_n`` clears the word fails that run (reads 0x000001 where the finished run gives 0x000003).
   * - ECO-02
     - With ``test_mode`` high the result register's clock gate is open, so it loads ``done`` 1 and the live fail bits on every ``clk`` edge. A poll never sees ``done`` rise, or reads a word from the middle of a run.
     - high
     - The result register holds by its own enable (``phase == PhaseFinish``, neither reset nor start), not only by its clock gate.
     - ``test=tap`` (a run with ``test_mode`` high and ``scan_en`` low: no read shows ``done`` before the run can have ended, and the last read is the finished word). The TAP's own shift clock gates also open in test mode, so the testbench loads the instruction and starts the run with ``test_mode`` low.
   * - ECO-03
     - The 1.0 layout is filled. Legalizing new cells moves neighbours and removes fillers, and the data register's capture logic is rewired, so a frozen table that excepts only the dropped synchronizer flops fails its placement item.
     - high
     - The cells to remove and add come from a difference of the two synthesized netlists by function. The ECO script removes the 48 dropped registers and the 112 cells that only they used, places the new cells on free sites with every 1.0 cell held, and the frozen table excepts exactly the removed cells.
     - sign-off ``frozen`` (ports, pins, pin order, outline and placement kept; 0 cells moved) and ``equiv`` in runs eco1-c, eco1-01 and release-11
   * - ECO-04
     - A status read is an IR scan and a 24-bit DR scan of about 40 ``tck`` periods, so a read on every cycle is impossible and the 1.0 fault is hit only by chance. The bench script compiles the RTL folder, so the ECO's faults would test the 1.0 TAP.
     - medium
     - The testbench sweeps the first read over one poll period (39 runs, one ``tck`` apart) with a synchronizer model in which each changed bit resolves a cycle late at random, and the RTL assertion ``status_matches_result`` checks the status register at every ``tck`` edge. Every fault of ``mxu_eco1`` rebuilds the patched copy, and the 1.0 result path is a planted fault.
     - ``test=tap`` and the fault ``status_path_of_1_0`` (the 1.0 TAP and MBIST put back into the copy); the 1.0 RTL with the ECO testbench fails ``test=tap`` with an early ``done``
   * - ECO-05
     - New flops hang on an existing ``tck`` leaf and feed the data register behind its clock gate, and the script went from routing to GDS with no timing step, where 1.0 needed hold repair and a legalization that the frozen placement now forbids.
     - medium
     - The new cells are sized and buffered with the 1.0 layout held, hold is checked on every changed register input before routing (with delay buffers on free sites where it falls under 8 ps), and both modes are timed at SS and FF after routing. The reason of the ``clk`` to ``tck`` exception now names the qualified status register.
     - ``make eco1-timing`` (eco1_timing reports) and sign-off ``slack`` in eco1-c, eco1-01 and release-11

Speed grade 1.6 GHz
-------------------

The speed-grade section of the plan was reviewed against the requirements, the 1.0 RTL of the PE, array and AXI port, the constraints and flow settings, and sign-off's rules. Rows SG-01 to SG-05 are its findings, with the fix now in the specification's section on the grade and the test or run that covers each. SG-04 is answered by a decision.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-01
     - A pin register with no logic before the pin clears only at the edge after ``rst_n`` falls, because the kit has no scan flop with an asynchronous reset. When ``rst_n`` drops 62.5 ps after an edge, ``m_axi_rready``, ``arvalid`` or ``wvalid`` stays high for a cycle in reset, and the NoC can take a beat from an engine in reset.
     - high
     - The five AXI valid and ready outputs keep the AND with the asynchronously asserted engine reset. In the grade the AND takes the port's own copy of the reset synchronizer (``u_axi_rst_sync``), asserted by ``rst_n`` and released two cycles after the engine's reset, so that the gate sits by the pins and is never high while the engine is in reset; ``m_axi_bready`` is that gate alone.
     - ``test=reset_engine`` on the grade's RTL (sign-off ``bench``) and on its synthesized and routed netlists (sign-off ``gatesim``) in the whole sign-off runs ``1g6-01`` and ``1g6-02``
   * - SG-02
     - A bare register at each ``wdata`` pin must hold while ``wready`` is low, so ``wready`` enables 257 flops over 92 um of pins. It is already the worst path of 1.0 (+3.0 ps), about -11 ps at 625 ps, with about 21 loads.
     - high
     - The registered two-slot mux of 1.0 stays on every output that a ready controls, with its select copies. The slot registers sit in a band under the north pins, and the ready paths close by Vt and drive. A version with complementary select pairs was tried and is not used.
     - sign-off ``slack`` at SS, items on ``m_axi_wready``, ``arready`` and ``awready`` in ``1g6-02``: the ready paths pass (``m_axi_awready`` into the AW slot's ``port_slot`` is the worst end of the grade, +0.6 ps); the reset-gated outputs pass since the ECO stage gives the port's reset synchronizer a clock buffer of its own (``m_axi_wvalid`` was -3.1 ps in ``1g6-01``)
   * - SG-03
     - An extra stage between the 3:2 row and the adder takes each partial sum two cycles per row, so every result is wrong unless the skews, ``ARRAY_LATENCY`` and the busy window change. It also adds about 4,400 flops, over 3 points of utilization at the fixed outline, and the array region would rise by over ten points.
     - high
     - The partial sum goes up each column in carry-save form with a 4:2 compressor in each PE and one parallel-prefix adder a column at the array's edge, registered as the first deskew stage. ``ARRAY_LATENCY`` is 2N + 2; skews, busy window and row gates are unchanged. 2,252 flops are added.
     - all twelve runs of the locked bench at 625 ps (throughput 96.73%); a bench with ``ARRAY_LATENCY`` left at 2N + 1 fails ``test=shapes`` and ``test=workload``; utilization and area: the grade's synthesized netlist (flow runs ``1g6-f14`` and ``1g6-f15``) takes 64.37% of the fixed core (1.0: 61.95%), over the own check's 62% +- 1, listed as open; the array's PE registers and the deskew stage alone add 654 um2 (1.64 points) over 1.0
   * - SG-04
     - If the fabric's hop keeps its 433 ps at 625 ps, it takes 69.3% of the period, and a grade signed off at 65% misses the tile-to-tile path by up to 27 ps at SS.
     - medium
     - Decision, not taken as a change: the specification gives every port budget as a share of the period, and the NoC stop runs on the engine clock, ratio-free, and is closed at the same frequency. The grade keeps 65%, and the integration notes give each group's outside budget in picoseconds (406 ps for AXI) for the neighbouring tile.
     - Sastamala-MXU integration notes, Pins (speed grade 1.6 GHz)
   * - SG-05
     - The 28 fault patches are written against the 1.0 text. Nine of them edit files that the grade rewrites. A patch that no longer applies is a crash, not a catch, and one that applies to replaced logic is caught by nothing.
     - high
     - ``grade/faults_rebase.py`` plants each fault of the block in a fresh copy of the grade after its patches, as the block plants it in its own copy, and writes the difference as ``tests/faults/1g6/NAME.patch``; ``make grade-src GRADE_FAULT=...`` applies it after the grade's own. Every hunk that needed an offset or fuzz was read: none landed on replaced logic. A fault that does not apply is rebased by hand, and the script keeps it.
     - each of the 28 faults built by hand and caught by its bench run at 625 ps before the whole run, then sign-off ``faults`` in ``1g6-01`` and ``1g6-02``; on the sources with the mends, sign-off ``faults`` alone caught 36 of 37 (``slow_snapshot`` missed, run record "1.6 GHz grade on the mended sources")
