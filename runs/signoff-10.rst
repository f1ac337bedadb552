Sign-off run final-10 of the block with the release bars, on a clean checkout
=============================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran on a fresh clone of commit
9bb3efa beside the project's shared folder, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in its environment. It rebuilt the layout from RTL to GDS (flow
stages 515 s), wrote the hand-off views and the picture, ran every check of ``mxu`` with the release
bars, then the project's own target checks, the hand-off checks, the port-clock table and the timing
correlation. It ended with exit 0 after 4,220 s (70 minutes), on 2026-12-25 from 05:51 to 07:02 UTC.
This is the second whole run on flow run flow-18 and the first without ``--record``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  lock         3 of 3 items passed, 5 s
   PASS  bench        17 of 17 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  slack        48 of 48 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 1249 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  mutants      2 of 2 items passed, 1489 s
   PASS  clocks       22 of 22 items passed, 2296 s
   PASS  faults       35 of 35 items passed, 687 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, levels

The rebuilt layout equals flow-18 byte for byte (``6_final.def`` sha256 38a388fabcc9...), and the
checkout was unchanged after the run: the views in ``views/``, both pictures in ``doc/``,
``runs/port-clocks.tsv`` and ``runs/timing-correlation.tsv`` were rebuilt equal to the committed ones.
The record check compared the run's 25 main figures with the rows that final-09 wrote to
``runs/signoff.csv``, and of all 125 figures in the report only the RTL simulation's time differs
(20.4 s in final-09, 21.0 s here). Setup at SS is +3.1 ps, hold at FF +3.8 ps, the static drop 1.42% on
VDD and 1.25% on VSS, and the power in the IR window 178.9 mW, as in final-09.

The own checks after it passed with final-09's figures: clock gating 99.48% of 26,604 flops,
utilization 61.97%, SLVT 22.46% of 116,326 cells, scan 17 of 17 chains, four-state reset 0 of 11 on the
RTL and the netlist, memory enables 0 idle and 0 unused of 101,592, idle and frozen power 10.51% and
38.56%, TAP and MBIST 42 of 42 without delays and at SS and FF, 26 of 26 hand-off items, and 115 of 120
ends within 2 ps between the flow and sign-off.

The commit holds the specification corrections after final-09 and no change to the RTL, constraints or
flow. The directed test ``precheck_cancel`` and its fault came after it, so this run planted 35 faults,
not 36.
