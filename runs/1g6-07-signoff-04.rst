Sign-off run 1g6-04 of the 1.6 GHz grade with the mends
=======================================================

``make signoff-1g6 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` ran on commit 2eaadb4 in the
working checkout, on flow run ``1g6-f18`` (run record "1.6 GHz grade laid out with the mends"), the
grade's layout of the sources with the eight mends. It ended SIGNOFF OPEN after 69 minutes: 29 checks
passed, and slack failed only on the two items that ``signoff/pending`` lists. The figures were written
to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  slack        46 of 48 items passed, 613 s
         fail output_setup/func/SS: -0.025366 ns (at least 0), u_axi.u_w_slots.select[5]$_DFF_P_/QN to m_axi_wdata[164]; 1 of 437 endpoints miss
         fail setup/func/SS: -0.008864 ns (at least 0), m_axi_wready to u_axi.u_w_slots.select[7]$_DFF_P_/D; 9 of 59512 endpoints miss, by 0.0531 ns in all
   PASS  clocks       22 of 22 items passed, 2911 s
   PASS  faults       38 of 38 items passed, 1135 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_1g6 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, record

Sign-off reads the output end 1.3 ps better and the worst select input 2.0 ps worse than the flow
(-26.7 and -6.9 ps). Every other check passed: hold at FF +1.4 ps, port registers within 24.5 ps of
the mean arrival (the select registers are the latest, limit 31.25 ps), the static drop 1.28% on VDD
and 1.31% on VSS, gate simulation 24 of 24, DRC, LVS, equivalence and crossings. The faults check
planted all 38 faults rebased onto the grade's copy and caught each, ``slow_snapshot`` with the
``crossing_bounds`` of commit ad47604 and ``stage_not_idle`` with ``parked_weight_stage``. Mutants:
28 of 30 and 19 of 20 caught; the survivors are in ``mxu_tlb_order.sv`` (the reset of a load-order
entry, as on the block before), ``mxu_tlb.sv`` line 975 and ``mxu_st_agu.sv`` line 142 of the grade's
sources.

Not run: the grade's own checks (``make grade-checks grade-check-handoff grade-port-clocks
grade-correlation``) on ``1g6-f18``, and a run without ``--record``. The floorplan check was run on
the layout (64.25% and 69.8%, both listed).
