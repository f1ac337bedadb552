Directed test of a parked tile's weight slot taken with beats still staged
==========================================================================

The weight buffer takes load beats into four staging registers and writes each beat into its macros in
two cycles. A beat counts in its slot's landed count when it is written, and the count restarts when
the slot is allocated to the next weight job. Before commit bce154c the load path called the weight
destination idle once the AXI port had passed its last beat, so the sequencer could free a parked
tile's weight slot while up to four of that tile's beats were still staged. A weight job that took the
slot within the next few cycles counted those beats as its own, and the feeder loaded that tile's
k-block 1 before its beats 2 and 3 were written, with the rows that the parked tile had left in the
slot. No error was flagged. The tile's result breaks C = A x W (interface, section "Descriptor") for a
tile run while another is parked (specification, section "Fault protocol", rules 6 and 7).

The mend makes the weight and activation buffers report staged beats, and the load path is idle only
when none is staged. The slot and group release and the end of a faulted load job wait for that. The
directed test ``parked_weight_stage`` drives the case at the ports, and the sign-off fault
``stage_not_idle`` takes the mend out again.

Stimulus
--------

Each of the 40 rounds runs two tiles, with a memory latency of 12 cycles and walks answered in 4 to 12
cycles. Their data and expected rows come from the reference model's case generator (``m14k52`` and
``m8k211``, drawn from a random stream of their own, so that the other cases keep their data).

- Tile B (M = 14, K = 52) faults on its one activation page and fills a slot with resume 0. The page
  is then mapped.
- Tile A (M = 8, K = 211, 53 weight beats) has its rows 4 KiB apart, each starting 32 bytes before a
  page end. The page with the last row's beats 1 to 6 is unmapped, so A computes k-blocks 0 to 3,
  faults in the activation load of k-block 4 and fills the other slot with resume 4.
- The memory holds the read of A's weight beat 45 for 100 cycles, and the seven reads behind it on
  that id wait with it. A's activation reads of k-block 4 return first, so the load unit is idle
  when A's last eight weight beats come back to back and fill the staging.
- B is reissued by a ``SLOT_CMD`` write at one of 40 times a cycle apart, from 20 cycles before the
  held beats return to 19 cycles after.
- The read of B's weight beat 3 is held for 40 cycles, so that a slot count ahead by even one beat of
  A lets B's k-block 1 load before its own rows.

The host then checks A's slot, aborts A and waits for B, and the scoreboard checks B's 14 rows against
the model's. The test fails if any round stores a wrong row.

The held reads are there because without them A's activation reads of k-block 4 return behind its
weights, and the load unit turns to B only after the staging has drained. A first version of the test
without them, with the reissue swept over 60 times, stored no wrong row at fixed memory latencies of 8,
12 and 16 cycles, and 3 of 60 at 12 cycles with 24 cycles of jitter.

Results
-------

On the RTL before the mend the rounds whose reissue reached the load unit as A's slot was freed gave B
that slot. Round 19 (reissue written 1 cycle before the held beats return), as seen by a monitor on
the weight buffer and the sequencer that was added to a copy of the bench for this and not committed:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - event
   * - 11406
     - A parks with resume 4
   * - 11446
     - A's last k-block retires
   * - 11485
     - A's beat 45 is written, beats 46 to 52 follow one a cycle at the port
   * - 11492
     - B's reissue reaches the sequencer
   * - 11493
     - A's beat 49 is written with beats 50 to 52 staged and the port idle, and A's slot 0 is freed
       in the next cycle
   * - 11496
     - B's weight job takes slot 0, and its count restarts at 0
   * - 11497, 11499
     - A's beats 51 and 52 are written and counted for B
   * - 11520, 11522
     - B's beats 0 and 1 are written, and the count reads 4
   * - 11554
     - B's k-block 1, which needs four beats, goes to the feeder
   * - 11562, 11601
     - B's beats 2 and 3 are written

Every round that went wrong stored all 14 rows of B wrong. The fault's command on a copy with
``tests/faults/stage_not_idle.patch`` applied:

.. code-block:: text

   parked_weight_stage BENCH FAIL    6.5 s
       FIGURE cycles 24158
   BENCH FAIL 7029000 cycle 10553: tile 50 row at 00042d0000: wrote ffff5cb8ffff25f1ffffd523000078f900008b80ffffc42dffff93750000a373 expected ffff86f1ffff6e09ffffc8720000492600015e5f0000671d00000a37ffffb3a0
   ...
   BENCH FAIL 16062000 cycle 24117: 4 of 40 reissue times gave wrong rows of the reissued tile
   BENCH FAIL 57 errors in test parked_weight_stage

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - RTL
     - ``parked_weight_stage``
     - rounds with wrong rows of B
   * - bce154c, with the mend
     - PASS, 24,191 cycles
     - 0 of 40, also with simulator seeds 1 to 3
   * - ``rtl/`` of 9bb4c2e, before the mend
     - FAIL, 24,158 cycles
     - 4 of 40 (reissue 3, 2 and 1 cycles before the return and 1 after); seeds 1 to 6 gave 5, 5, 4,
       3, 4 and 3
   * - bce154c with ``stage_not_idle``
     - FAIL
     - the same 4 rounds

The fault's build and command were run by hand on two copies side by side, one build job each: exit 0 in
103 s on the clean copy and exit 1 in 107 s with the patch, almost all of it the build. ``make
directed`` passed all twelve tests in 80 s with four build jobs.

Activation path
---------------

The activation buffer has the same staging and count, but no case was found in which it fails before
the mend, so no activation test was added. The sequencer releases a parked tile's group only after
the tile has sent a k-block from it, because the resume point of a load fault lies either in a group
that was never loaded or past a sent k-block, and a k-block issues each row only once the row is
written. A faulted activation job's group is released at the job's end, but every load job that can
take the group next starts with a weight job, so the group is allocated again some 10 cycles later.
The buffer writes a row in one or two cycles, since the feeder takes at most one of its four macros a
cycle, and no row was seen staged for more than 5 cycles.
On the RTL before the mend, a monitor on the activation buffer saw no group allocated with its rows
staged in 21 runs of the locked bench and the directed tests, nor in 336 rounds of a tile whose
activation job faulted after its first seven rows, with those rows held back by 0 to 60 cycles and the
fault's walk delayed by 0 to 60 cycles, while a tile of 16 x 256 computed. The earliest allocation
after a release came 10 cycles after it.

Not run and weaknesses
----------------------

Sign-off's faults check was not run (the entry's build and command were run by hand), nor the test in
gate simulation, in the four-state simulator or on the 1.6 GHz grade's copy, which predates the mends.
The test depends on the cycle timing of the load path, the register crossing and the weight buffer.
Its window spans about five neighbouring reissue times in the middle of the 40 (3 to 5 of them
failed over six seeds), so a shift of a few cycles still leaves it inside. A faster buffer write or a change in the load
unit's order can move it out, and the test then passes on a design with the fault. The held reads
make the case independent of memory jitter, but also make B's reissue arrive after A has parked,
where the field report had it while A computed. The test checks stored rows only, not the buffer's
count.
