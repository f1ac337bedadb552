Release run release-112 of release 1.1.2 on a clean checkout
============================================================

Release 1.1.2 is release 1.1.1 with the staging mend, laid out again from its own sources as flow run
flow-20. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran on a fresh clone of
commit b399b8b beside the project's shared folder, with an empty build folder, an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in its environment. It rebuilt the layout from RTL to GDS (flow
stages 364 s), wrote the hand-off views and the picture, ran every check of ``mxu`` with the release
bars, then the project's own target checks, the hand-off checks, the port-clock table and the timing
correlation. It ended with exit 0 after 3,967 s (66 minutes), on 2026-12-25 from 14:45 to 15:51 UTC.
The own checks and the 26 hand-off items passed with flow-20's figures, and the checkout was unchanged
after the run: the views in ``views/``, both pictures in ``doc/``, ``runs/port-clocks.tsv`` and
``runs/timing-correlation.tsv`` were rebuilt equal to the committed ones.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  bench        17 of 17 items passed, 316 s
   PASS  slack        48 of 48 items passed, 640 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   PASS  ir           2 of 2 items passed, 1157 s
   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  clocks       22 of 22 items passed, 2164 s
   PASS  faults       38 of 38 items passed, 777 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, levels

The rebuilt layout equals flow-20 byte for byte (``6_final.def`` sha256 89ff2b59f9fc...,
``6_final.v`` de5d1e4617bf...). The record check compared the run's 25 main figures with the rows that
final-11 wrote to ``runs/signoff.csv``, and of the report's 125 figures only the RTL simulation's time
differs from final-11 (16.8 s against 18.2 s). The faults check planted 38 faults and caught each,
``stage_not_idle`` (the staging mend taken out, caught by ``parked_weight_stage``) among them.

The clone held commit b399b8b, whose ``crossing_bounds`` is the form of commit 70c1954. Commit d559055,
made during the run, changes only the plan's text.
