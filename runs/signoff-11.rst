Sign-off run final-11 of the block with the staging mend
========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` ran on commit 0d84838 in the working
checkout, on flow run flow-20 (run record "Flow runs flow-19 and flow-20"), the first layout of the
RTL with the staging mend. It ran every check of ``mxu`` and ended SIGNOFF PASS after 48 minutes of
sign-off. It wrote its figures to ``runs/signoff.csv``, so its record check had nothing to compare.
A first start of the run stopped at the ``rebuilt`` check, because the committed hand-off views were
still flow-18's; ``make handoff-views`` renewed them (commit 0d84838) and the run was started again.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  slack        48 of 48 items passed, 752 s
   PASS  bench        17 of 17 items passed, 960 s
   PASS  ir           2 of 2 items passed, 1456 s
   PASS  gatesim      24 of 24 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 2057 s
   PASS  clocks       22 of 22 items passed, 2674 s
   PASS  faults       38 of 38 items passed, 1329 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, levels, record

The faults check planted all 38 faults, ``stage_not_idle`` (the staging mend taken out, caught by
``parked_weight_stage``) and ``slow_snapshot`` among them, and each was caught. The worst setup end at
SS is ``m_axi_awvalid`` at +2.9 ps, which the flow reads at -0.9 ps (``signoff/pending``). Hold at FF
fell to +1.3 ps, where the flow read +2.2 ps. The static drop on VDD rose to 1.82%, at a clock buffer
on the east side of the array (183.8, 140.7 um).

.. list-table::
   :header-rows: 1

   * - figure
     - final-09 (flow-18, release 1.1.1)
     - final-11 (flow-20)
   * - setup at SS, ``func``
     - +3.1 ps (``m_axi_rdata[99]`` into ``u_axi.r_data_q[99]``)
     - +2.9 ps (``u_rst_sync.q`` to ``m_axi_awvalid``)
   * - hold at FF
     - +3.8 ps
     - +1.3 ps
   * - port skew at SS (limit 33.3 ps)
     - 17.1 ps
     - 20.4 ps (``u_axi.u_w_slots.select[1]``)
   * - IR drop, VDD and VSS (limit 2.4%)
     - 1.42% and 1.25%
     - 1.82% and 1.28%
   * - power in the IR window (TT, macros by Liberty)
     - 178.9 mW
     - 182.1 mW (macros 124.6 mW)
   * - cell area, synthesized cells, registers
     - 18,752 um2, 86,478, 26,604
     - 19,164 um2, 85,628, 26,604
   * - workload, coverage, mutants
     - 96.74%, 98.2% / 95.4%, 28 of 30 and 20 of 20
     - 96.74%, 98.2% / 95.4%, 29 of 30 and 20 of 20
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - faults
     - 35 of 35
     - 38 of 38

Not run in this record: a second whole run without ``--record``. The directed test ``crossing_bounds``
was changed after this run (more trials of slot fills against a snapshot update, so that it catches
``slow_snapshot`` at the grade's period too); the block's faults check ran with the earlier form.

The own checks that ``make signoff`` ran after it passed: clock gating 99.48%, starting utilization
61.97%, SLVT 26.24% of 121,563 cells, 17 of 17 scan chains, no unknown control output in 11, no idle or
unused macro enable, idle and frozen power 10.10% and 38.34% of full load, TAP and MBIST 42 of 42 on
the routed netlist with and without delays, and 26 of 26 hand-off items. Before them, ``make`` rebuilt
the layout, since commit bd7d572 had taken a setting out of the flow's scripts meanwhile; the rebuilt
``6_final.def`` has flow-20's sha256 (89ff2b59f9fc...). The correlation table puts 102 of 120 worst
ends within 2 ps of sign-off; the rest are the five reset-gated AXI outputs, which the flow reads 3.3
to 5.6 ps worse.
