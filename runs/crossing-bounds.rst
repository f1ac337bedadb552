Directed test of the crossing bounds
====================================

The interface (section Registers) bounds the delay of each crossing that a host waits on, allowing every
two-flop synchronizer on the way three edges of its clock. The directed test ``crossing_bounds`` asserts
those bounds at the ports, with the testbench's synchronizer model on. Every bound of that paragraph that
the harness can drive is checked, and so are the 20-cycle bound of ``STATUS.stopped`` after a ``CTRL``
write and the merge window of ``EPOCH``. The fault ``slow_snapshot`` adds a third stage to the
snapshot's acknowledge synchronizer, and the test fails on it.

Measurement
-----------

The test holds the AHB bus in back-to-back reads of one register, so a read's data phase follows every
rising ``hclk`` edge. The read after edge n returns the state after edge n, and a delay is the number of
rising edges after the event up to that edge. A write's event is the edge that ends its data phase, and
the first read's address phase is placed in that data phase. ``desc_ready`` and ``irq`` are sampled at
the port in the middle of each cycle. The bench reaches no signal inside the DUT, because sign-off runs
the same bench on netlists.

Three engine changes show at no port. Each is placed at the port event that causes it, plus a fixed
latency in ``clk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - engine change
     - port event
     - latency
   * - stopped state rises while ``stop`` is set
     - the tile's last write response
     - 4 ``clk``
   * - TLB's ``inv_busy`` falls
     - the last write response that the drain waits for
     - 3 ``clk``
   * - save slot fills, tile with nothing computed
     - the walker's fault answer for its weight page
     - 7 ``clk``

The latencies were taken from a scratch build with probes on ``u_seq.eng_stopped``, ``u_tlb.inv_busy``
and ``slot_full``, which was not committed. In all 88 trials the time that the test computes equalled
the probed change.

Each measurement is repeated at moving phases. Writes start after 1 to 11 ``hclk`` cycles of wait, and
each ``hclk`` cycle moves the phase against ``clk`` by 502 of its 666 ps. ``rst_n`` is asserted at 16
phases of ``hclk`` for 0.3 to 13.7 ns, and tiles start 0 to 6 ``clk`` cycles apart. Every ``rst_n`` edge
is kept at least 30 ps from a rising ``clk`` edge. A first version asserted ``rst_n`` on a ``clk`` edge
and failed the testbench's own check in reset, because that check races the DUT's gating in the same
time step. A copy of the RTL whose synchronizer model resolves every first stage late (scratch, not
committed) gave no maximum above those of the model as committed (table below), so the trials meet the
model's late edges.

The second of two aborts with the same ``seq``, written 4 to 8 ``hclk`` cycles after the first, is
rejected by the registers (0 edges) while the first is in the crossing. It is rejected by the engine
once the crossing has closed but the snapshot still shows the slot full. Of 60 such aborts, 11 took the
engine's path, and the test fails if none does.

Results
-------

Counts are rising edges of ``hclk``, or of ``clk`` for ``desc_ready``. The figures come from
``make directed`` on the current RTL, from the scratch copy with every first stage late, and from the
fault's command on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 10 12 12

   * - delay
     - trials
     - bound
     - current
     - all late
     - ``slow_snapshot``
   * - ``desc_ready`` low after a ``CTRL`` write of ``stop``
     - 64
     - 4
     - 3 to 4
     - 4
     - 3 to 4
   * - ``desc_ready`` high after a ``CTRL`` write clearing ``stop``
     - 64
     - 4
     - 3 to 4
     - 4
     - 3 to 4
   * - ``STATUS.stopped`` after a ``CTRL`` write, engine idle
     - 64
     - 20
     - 7 to 17
     - 9 to 17
     - 9 to 20
   * - ``SLOT_STATUS(0).full`` after the slot fills
     - 32
     - 14
     - 4 to 11
     - 4 to 8
     - **5 to 15**
   * - ``STATUS.stopped`` after the engine's stopped state
     - 32
     - 14
     - 4 to 12
     - 4 to 10
     - **4 to 15**
   * - ``STATUS.inv_busy`` after the TLB's ``inv_busy``
     - 24
     - 14
     - 4 to 10
     - 4 to 11
     - **4 to 15**
   * - ``STATUS.engine_in_reset`` high after ``rst_n`` asserts
     - 32
     - 4
     - 2 to 4
     - 3 to 4
     - 2 to 4
   * - ``STATUS.engine_in_reset`` low after ``rst_n`` is released
     - 32
     - 9
     - 3 to 5
     - 4 to 5
     - 3 to 5
   * - ``EPOCH`` counting an assertion
     - 32
     - 5
     - 3 to 5
     - 4 to 5
     - 3 to 5
   * - ``STATUS.rst_seen`` after ``rst_n`` asserts
     - 32
     - 5
     - 3 to 5
     - 4 to 5
     - 3 to 5
   * - ``STATUS.cmd_err`` after a rejected ``SLOT_CMD`` write
     - 68
     - 5
     - 0 to 5
     - 0 to 5
     - 0 to 5
   * - ``STATUS.bus_err`` after an AXI read error response
     - 24
     - 14
     - 3 to 5
     - 4 to 5
     - 3 to 5
   * - ``STATUS.late_fault`` after the walker's fault answer
     - 12
     - 14
     - 4 to 5
     - 5 to 6
     - 4 to 6
   * - ``STATUS.inv_busy`` low after a ``TLB_INV`` write, nothing outstanding
     - 32
     - 25
     - 11 to 20
     - 14 to 18
     - 14 to 22
   * - ``irq`` after ``rst_seen``, ``cmd_err``, ``bus_err``, ``late_fault`` and a slot fill
     - 168
     - 1
     - 1
     - 1
     - 1

``EPOCH`` counted both of two ``rst_n`` assertions in all 32 pairs, with gaps from 20.000 ns (8 ``hclk``
cycles) to 22.2 ns and pulses of 0.3 and 2.1 ns. Every single assertion moved ``EPOCH`` by exactly one.
A scratch run had measured ``STATUS.stopped`` up to 17 edges after a ``CTRL`` write and ``inv_busy`` up
to 21 after a ``TLB_INV`` write. The test reaches 17 and 20 (21 in an earlier version with fewer trials
for the other delays). No bound fails on the current RTL. The tightest are ``desc_ready``,
``engine_in_reset`` high, ``EPOCH``, ``rst_seen`` and ``cmd_err`` through the engine, each at its bound.

The fault's command on the patched copy exited 1:

.. code-block:: text

   crossing_bounds BENCH FAIL   11.3 s
       FIGURE cycles 87652
   BENCH FAIL 8971000 cycle 13470: crossing bound missed: SLOT_STATUS(0).full after the save slot fills after 15 hclk edges, bound 14 (trial 2)
   BENCH FAIL 35356000 cycle 53087: crossing bound missed: STATUS.stopped after the engine's stopped state changes after 15 hclk edges, bound 14 (trial 31)
   BENCH FAIL 39796000 cycle 59754: crossing bound missed: STATUS.inv_busy after the TLB's inv_busy falls after 15 hclk edges, bound 14 (trial 14)
   BENCH FAIL 3 errors in test crossing_bounds

On an unpatched copy it exited 0. Each command took 80 s on a fresh build with one build job, with two
run side by side, and the run itself took 11 s. ``make directed`` with two build jobs took 64 s and
passed all eleven tests, ``crossing_bounds`` in 11.0 s (85,291 ``clk`` cycles).

Left out and not run
--------------------

- ``bus_err`` after a write response. The memory model answers every write with OKAY, and a ``force``
  of ``m_axi_bresp`` from the test did not change the net in the simulator, whose driver is a constant.
  Read error responses are checked.
- A slot freed by a command, the stopped state falling and the TLB's ``inv_busy`` rising. These changes
  have no port event at a fixed latency. The registers mask the last two anyway: ``stopped`` reads 0 for
  two snapshots after a ``CTRL`` write or a command, and ``inv_busy`` reads 1 from the ``TLB_INV``
  write on.
- ``late_fault`` is timed from the walker's fault answer, which includes the store path's latency up to
  the dropped row, so its check is stricter than the bound.
- Sign-off's faults check (the entry's command was run by hand), the test in gate simulation, in the
  four-state simulator and on the 1.6 GHz grade's copy.

The three latencies above are constants of the test. A change to the engine's status register, the
TLB's drain or the fault controller's park moves them, and the test's constants must then be measured
again.

Sign-off's faults check, run alone on commit 3bc06eb (``signoff run signoff/mxu.toml --only faults -j 10``,
SIGNOFF PARTIAL as any ``--only`` run), planted all 37 faults, ``slow_snapshot`` among them, and caught
each (``PASS faults 37 of 37 items passed, 1008 s``).

Slot fills placed against a snapshot update
-------------------------------------------

Sign-off's faults check of the 1.6 GHz grade missed ``slow_snapshot`` (36 of 37, run record "The 1.6 GHz
grade on the mended sources"). At the bench's 626 ps clock the three delays that the fault lengthens
reached their bounds without passing them: ``SLOT_STATUS(0).full`` 13, ``STATUS.stopped`` and
``STATUS.inv_busy`` 14 edges, against 14.

A change waits for the snapshot's next capture. With the fault, a change that comes after a capture and
before the next ``hclk`` edge is shown 12 ``hclk`` edges later, plus one edge for each of the three
crossings into ``hclk`` on its way (the acknowledge of the capture that missed it, the falling
acknowledge and the acknowledge of the capture that takes it) whose first stage resolves late. Four
``clk`` cycles take 2,504 ps at 626 ps, so ``clk`` moves by only 4 ps a cycle against ``hclk``, and a
crossing into ``clk`` ends before the next ``hclk`` edge unless its late edge falls within those 4 ps.
At 666 ps a late crossing into ``clk`` passes that edge at about one phase in four and adds an edge,
which gives the block's trials more ways past the bound. On the grade a bound is passed only by a change in the
short span after a capture with all three crossings late. A scratch copy with probes on the captures,
the updates and the late first stages (not committed) showed that of the 88 trials of the three delays,
3 came in that span and 9 had three late crossings, and no trial had both.

The test now runs 256 more slot fills after its other trials. Each writes the abort of the slot that the
trial before filled and reads that slot in every ``hclk`` cycle until it shows free, which marks a
snapshot update. The next capture falls in the ``hclk`` cycle that ends 4 to 7 edges after the update,
depending on the late crossings in between and on the handshake (5 or 6 on the grade with the fault, 4
or 5 without it). The tile's weight walk is held at the walker and answered so that the fill comes at
the last ``clk`` edge before the 4th, 5th, 6th or 7th ``hclk`` edge after the update, in turn, and the
reads move to the slot being filled. A trial fails if the fill does not come at the placed edge or the
aborted slot never shows free. The fills alternate between the two slots with only the filled slot's
interrupt enabled, so ``irq`` is checked on each. The 32 fills at free times and every other trial run
as before and at the same times.

Engine changes are now placed with the ``clk`` period measured on the clock. The time step rounds the
grade's half period up to 313 ps, so the computed times of the stopped state, ``inv_busy`` and the slot
fill had been 4, 3 and 7 ps early, and the reset trials now keep ``rst_n`` 30 ps from a ``clk`` edge at
626 ps as they do at 666 ps. On the grade this moves the later trials a little in time.

Probes on the placed fills of the faulted grade (scratch, not committed) showed 60 of 256 in the span
after a capture, all at the 5th and 6th edge, 38 with three late crossings and 9 with both, which are the
test's 9 misses. The probes also matched the 7-cycle fill latency in every placed fill. With the placed
fills started 1 to 397 ``clk`` cycles later (scratch), 7 to 10 fills missed the bound with the fault,
and the unfaulted block and grade stayed at or below 13 and 12 edges.

Ranges in ``hclk`` edges from ``make directed``, ``make grade-directed`` and the fault's commands, run by
hand on copies as sign-off runs them. The bound of each row is 14.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 14 12 16

   * - delay
     - trials
     - block
     - block, ``slow_snapshot``
     - grade
     - grade, ``slow_snapshot``
   * - ``SLOT_STATUS(0).full``, fills at free times
     - 32
     - 4 to 11
     - 5 to **15**
     - 3 to 11
     - 5 to 13
   * - ``SLOT_STATUS.full``, placed fills
     - 256
     - 4 to 13
     - 5 to **16** (19 misses)
     - 4 to 12
     - 5 to **15** (9 misses)
   * - ``STATUS.stopped`` after the engine's stopped state
     - 32
     - 4 to 12
     - 4 to **15**
     - 3 to 10
     - 4 to 14
   * - ``STATUS.inv_busy`` after the TLB's ``inv_busy``
     - 24
     - 4 to 10
     - 4 to **15**
     - 3 to 11
     - 4 to 14

On the block every other delay reads as in the first results table. The grade without the fault stays
within every bound, one edge above the block's maximum for ``STATUS.inv_busy`` after the TLB's
``inv_busy`` (11) and ``STATUS.late_fault`` (6), and at or below it elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before
     - after
   * - ``slow_snapshot`` on the block's copy
     - exit 1, 3 bounds missed
     - exit 1, 22 misses
   * - ``slow_snapshot`` on the grade's copy
     - exit 0, not caught
     - exit 1, 9 misses
   * - ``crossing_bounds`` in ``make directed``
     - pass, 85,291 ``clk`` cycles
     - pass, 118,771 cycles, 16.6 s
   * - ``crossing_bounds`` in ``make grade-directed``
     - pass, 88,547 cycles
     - pass, 123,340 cycles, 17.2 s
   * - sign-off's faults check of the grade
     - 36 of 37
     - 38 of 38, 2,548 s
   * - sign-off's faults check of the block
     - 37 of 37
     - 38 of 38, 1,765 s

.. code-block:: text

   crossing_bounds BENCH FAIL   19.0 s
       FIGURE cycles 132261
   BENCH FAIL 57269000 cycle 91484: crossing bound missed: SLOT_STATUS.full after the save slot fills, placed after an update after 15 hclk edges, bound 14 (trial 2)
   ...
   BENCH FAIL 9 errors in test crossing_bounds

   $ signoff run signoff/mxu_1g6.toml --only faults -j 4 --out build/signoff/1g6-faults
   PASS  faults       38 of 38 items passed, 2548 s
   $ signoff run signoff/mxu.toml --only faults -j 4 --out build/signoff/faults
   PASS  faults       38 of 38 items passed, 1765 s

Both faults checks ran alone on commit 4510b79 (SIGNOFF PARTIAL, as any ``--only`` run). The run times
above were taken on a shared machine, and the test's cycles grow by 39% on the block and on the grade.
The grade's 38th fault, ``stage_not_idle``, is caught by ``parked_weight_stage`` at 625 ps (4 of 40
reissue times give wrong rows, exit 1), and the test passes on the grade's copy without it.

The stopped state and the TLB's ``inv_busy`` are not placed, because the bench times them only through
the memory model's write responses. They still reach 14 on the faulted grade and 15 on the faulted
block. The placement rests on the handshake's round (two synchronizers each way and the update edge)
and on the 7-cycle fill latency, and a change to either needs the range of edges measured again.
