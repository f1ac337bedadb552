CI run on a clean checkout
==========================

``.ci/run`` ran on a clean clone of commit b1513bd with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in its environment, beside the whole sign-off run ``final-06``. It ended
with exit 2 after 1,480 s (24.7 minutes).

.. code-block:: text

   N/A   lock         (no locked copy beside a clean clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        17 of 17 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 665 s
   1_synth 90 s, 2_floorplan 3 s, 2_scan 2 s, 3_power 3 s, 4_place 87 s, 4_cts 377 s, 5_route 196 s, 5_eco 49 s
   FAIL  slow_wns_ps          -20.1: negative setup slack at SS

The route check failed because the ECO stage's summary took setup with ``scan_en`` free, and its
worst path was ``scan_en`` into clock-gate enables at the engine clock, which functional sign-off
holds at 0. The setup row that had covered it had just left ``signoff/pending``. The summary now
takes setup with ``scan_en`` low (commit 8e984d0); the route check on the summary of a rebuild
(flow run ``flow-15``) then passed. The steps after the route check (the early sign-off, the
floorplan checks and the equivalence proof) did not run, and CI was not run end to end again.

The CI service then ran ``.ci/run`` on the landing of commit a5c6fb7 (which carries that fix) and
reported a pass in 1,860 s (31 minutes), half a minute over the aim of 30 minutes. It keeps no log of
a run that passed, so no step times of that run are recorded here.

``.ci/run`` then ran end to end on a clean clone of commit eae4e0f (tag ``v1.0``) with an empty HOME,
beside nothing else, and passed in 1,994 s (33.2 minutes), including the new equivalence steps: the
synthesized netlist against the RTL (EQUIVALENT), the routed netlist against the synthesized one
(EQUIVALENT, 12 s) and its changed copy (NOT-EQUIVALENT, as required). That is 3.2 minutes over the
aim of 30 minutes.
