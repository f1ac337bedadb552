Closure trials of the 1.6 GHz grade
===================================

Each trial is a run of the grade's flow (``make grade-final``) from synthesis, with the patch list
and settings named, judged by class at placement and after the ECO stage (``make
grade-period-report``: every endpoint's worst slack at SS, the flow's own extraction after the
ECO stage, ideal clocks and estimated wires at placement), and by sign-off's ``slack``,
``electrical`` and ``clocks`` checks (``signoff run --only``) where named. Patches are named
without ``grade/`` and ``.patch``; every list starts with ``period``.

=======  ====================================  ==========================================  =========  =========  ==========  ===========================
trial    patches                               flow settings                               placed     route      ECO stage   sign-off setup at SS
=======  ====================================  ==========================================  =========  =========  ==========  ===========================
1g6-p0   none                                  none                                        -54.7      -          -           -
1g6-f1   none                                  Vt budget                                   -35.9      -61.3      -27.6       -28.0 ps, 68 ends (``1g6-s1``)
1g6-p2   none                                  Vt, band of 13 um (all AXI slot registers)  -48.2      -          -           -
1g6-p3   none                                  Vt, band of 2.16 um (control and capture)   -46.8      -          -           -
1g6-p4   array                                 as p3                                       -35.8      -          -           -
1g6-p5   array, tlb, agu, mbist, buffers, axi  as p3                                       -63.3      -          -           -
1g6-p6   as p5, carry-select column adder      band of 4.32 um (all slot registers), Vt    -74.0      -          -           -
                                               on registers too
1g6-f7   as p5, prefix column adder            as p6                                       -69.5      -42.2      -13.0       -9.7 ps, 9 ends (``1g6-s7``)
1g6-f8   as f7, axi (final), reset_gate        as p6, SLVT after hold repair, port         -39.8      -67.7      -47.6       not run
                                               registers keep their clock
1g6-f9   as f8 without axi                     as f8                                       -30.9      -63.6      -15.7       -93.5 ps, 22 ends (``1g6-s9``)
1g6-f10  as f9, reset_gate releasing after the  as f9 without the port reset synchronizer   -32.8      -94.7      -80.4       not run
         engine's reset, bready on the gate     in the band; each corner's own reference
         alone                                  register for port budgets, inputs as
                                                numbers; hold buffers out of late paths
1g6-f11  as f10                                 as f10 without the per-corner references    -          -          -8.1        -3.1 ps, 1 end (``1g6-s11``)
1g6-f12  as f11                                 as f11, port registers may move toward the  -          -          -8.1        (same layout as f11)
                                                mean arrival in the ECO stage
1g6-f13  as f12, reset gate without the test-   as f12                                      -24.3      -69.3      -38.2       not run
         mode mux (an OR with test_mode and
         rst_n)
1g6-f14  as f12 (rebuilt)                       as f12                                      -          -          -           whole run ``1g6-01``
1g6-f15  as f12                                 as f12, a port register may take a clock    -          -          -0.9        +0.6 ps (``1g6-s15``)
                                               buffer of its own one buffer up, within
                                               20 ps of the mean arrival
=======  ====================================  ==========================================  =========  =========  ==========  ===========================

What each trial showed:

- ``1g6-f1``: Vt alone and the flow as it was for 1.0 brought release 1.1's RTL to -28.0 ps in
  sign-off, the worst path ``m_axi_wready`` into the write slots' select copies. Its mux logic sat
  45 um south of the pins, pulled there by the slots' control registers.
- ``1g6-p2`` and ``1g6-p3``: the band is a region that the placer keeps other cells out of; at
  13 um it took 2,950 um2 for 355 um2 of registers and raised the rest's density, which cost
  placement everywhere. At 4.32 um with every AXI slot register (``1g6-p6`` on) the AXI pin class
  at placement went from 139 to 14 failing ends.
- ``1g6-p4``: the carry-save array left no PE second-stage end under +50 ps.
- ``1g6-p5``/``p6``: synthesis builds the column adder's ``+`` as a ripple of full adders (-51.2
  ps), and a carry-select split into two 16-bit ripples (-74.0 ps); the written parallel-prefix
  adder closed it (-4.3 ps after the ECO stage in ``1g6-f7``, +2.5 ps in ``1g6-f9``).
- ``1g6-f7`` to ``f9``: with the TLB, address generator, MBIST and buffer patches every internal
  class passes after the ECO stage; only AXI port paths fail. The AXI patch's final form (one-hot
  select pairs, a complement flop with an inverter on the ready side) made the ready paths worse
  (``m_axi_arready`` into ``select_0``, -47.9 ps in ``1g6-f8``) and was left out from ``1g6-f9`` on.
  A first form of that patch was in ``1g6-f7``.
- ``1g6-s9``: the port's own reset synchronizer, placed in the band by the north pins, put the
  asynchronous ``rst_n`` path across the die (-93.5 ps into the five reset-gated outputs).
  ``rst_n`` sits at the south edge and the bound is one period less the 65% output budget.
  The ready paths miss by 3.4 to 9.3 ps; each carries hold buffers from the earlier stages, and
  the fast corner's hold slack on ``m_axi_arready`` into ``select[0]`` is +21.7 ps, more than a
  buffer's delay.
- ``1g6-f10``: port budgets from each corner's own reference register, as sign-off picks it,
  can only be set on inputs as plain numbers, since a reference pin can't be restated. Inputs
  then lose the common-path credit that a reference pin on the tree gets, which threw every
  ``scan_en`` path of the layout's mode into repair (TNS -1,830 ns after the tree, -18.0 ns after
  the ECO stage). The setting was taken out of the flow again.
- ``1g6-f11``: every class passes in sign-off but one AXI output: ``m_axi_wvalid`` from the port's
  reset synchronizer misses by 3.1 ps (``1g6-s11``; hold +2.8 ps, electrical passed). The
  synchronizer's clock is at the mean arrival (364 ps against 368 ps at SS), and every cell on
  the path is SLVT; 50 ps of it is the test-mode mux before the gate.
- ``1g6-f12``: the ECO stage may clock a port register one buffer earlier only when that brings it
  nearer the mean arrival. It did not move the synchronizer (one buffer up is 31 ps early), and
  the layout came out as ``1g6-f11``'s.
- ``1g6-f13``: the mux written as an OR of the synchronizer and ``test_mode & rst_n`` (the same
  function, since ``rst_n`` clears the synchronizer) changed synthesis and placement, and the
  ready paths lost 30 ps to ``arready`` into ``select[0]`` (-38.4 ps in the flow). It was taken
  back, and ``1g6-f14`` rebuilt ``1g6-f12``.
- ``1g6-f15``: the path from the AXI port's reset synchronizer to the five reset-gated outputs runs
  from the synchronizer beside the engine's one near the die's centre (x 82 um, y 70 um) to the
  north pins (y 171 um): the test-mode mux (``OA222x2``, 53 ps into the 23 um wire to its first
  inverter), two inverters on the way north (46 ps) and the output gate. Moving the synchronizer
  north puts the asynchronous ``rst_n`` path across the die (``1g6-s9``), so the launch moves
  instead: the ECO stage now lets a port register that launches a late path, and would leave the
  mean arrival by moving one buffer up (31 ps), take a clock buffer of its own on the net one buffer
  up (setting ``port_clock_buffer``, ``BUFx3_ASAP7_75t_L``), kept only if it stays within 20 ps of
  the mean. A trial in a scratch session on ``1g6-f14`` gave 356.8 ps with ``BUFx2`` (+1.2 ps on
  ``m_axi_wvalid`` in the flow), 362.3 ps with the RVT ``BUFx2`` (-5.1 ps) and 355.3 ps with
  ``BUFx3`` (+3.0 ps). In the flow the synchronizer's slow-corner arrival went from 364.1 to
  354.3 ps against a mean of 367.5 ps; the rest of the ECO stage ran as before (the same six early
  clocks, five late captures and 252 threshold swaps). The flow reads -0.9 ps after the ECO stage
  (``m_axi_awready`` into ``u_axi.u_aw_slots.port_slot``; TNS -1.0 ps) and -0.2 ps on outputs.
  Sign-off's ``slack``, ``electrical`` and ``clocks`` checks (``1g6-s15``): setup +0.6 ps at SS
  (``m_axi_awready``), ``m_axi_wvalid`` no longer among the worst, the ``rst_n`` paths into the
  gated outputs +9.9 ps, hold +2.8 ps at FF, port registers within 17.6 ps of the mean (limit
  31.25 ps), electrical and clocks passed. ``make final`` rebuilt flow-16's DEF and netlist byte
  for byte with the setting off.
