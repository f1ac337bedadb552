Sign-off run eco1-01 of ECO 1
=============================

``make signoff-eco1 SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8`` ran on commit 2397727 in the
working checkout, on the ECO layout of run ``eco1-6`` (the ECO stages were up to date, so only the
copy's synthesis stamp, the final views and the timing were checked again) and the 1.0 layout of
``flow-16``. It ran every check of ``mxu_eco1`` and ended SIGNOFF PASS after 77 minutes. The run
recorded its figures under ``mxu_eco1`` in ``runs/signoff.csv``, so its own record check had nothing
to compare. The release bars (``--release``) were not run on this configuration.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  bench        17 of 17 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  frozen       6 of 6 items passed, 644 s
   PASS  slack        48 of 48 items passed, 661 s
   PASS  crossings    9 of 9 items passed, 728 s
   PASS  rtl          6 of 6 items passed, 1075 s
   PASS  gatesim      24 of 24 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 2292 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       26 of 26 items passed, 782 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_eco1: 31 passed; not applicable: antenna, levels, record

The changed layout keeps the ports, pin shapes and order, the outline and the placement of the 1.0
layout: 0 cells moved and 0 resized, 160 removed (all listed in the frozen table), 163 added and 453
nets rerouted. Setup is +2.6 ps at SS in ``func`` (1.0: +3.0 ps), hold +3.5 ps at FF (1.0: +3.4 ps),
the worst drop 1.34% on VDD and 1.57% on VSS as in 1.0, and cell area 18,326 um2 (1.0: 18,332 um2).
Mutants of the patched copy give 28 of 30 and 20 of 20, with the same two survivors as 1.0. The
faults check caught all 25 faults of 1.0, carried into the patched copy, and the planted 1.0 result
path:

.. code-block:: text

   status_path_of_1_0: caught by bench:run/test=tap: BENCH FAIL 40950000 cycle 61486: sweep offset 5:
   status 000002 without done

The project's own checks ran on the same ECO layout beside the sign-off (``build/targets-eco1``): the
TAP and MBIST test on the routed netlist passed 42 of 42 checks without delays and with the layout's
SS and FF delays, 17 of 17 scan chains shift, clock gating 99.50% of 26,600 flops, SLVT 16.76% of
110,857 cells, no unknown control output after reset on the patched RTL and the ECO netlist, no
idle or unused macro enable, idle power 10.48% and frozen power 39.10% of full load. Both proofs of
``make eco1-equiv`` ended EQUIVALENT (``tools/logs/equiv_eco1.txt``).

While the run was going, a first start of the own cell and reset checks with the ECO's folder as
``FLOW_DIR`` let the flow's synthesis rule rewrite ``build/eco1/flow/1_synth.v`` from the 1.0 RTL,
since those targets named the netlist and passed no RTL list. The run's checks that read that file
(equiv, rtl, size, structure, and gatesim's netlist, written at 18:42) had finished reading it
before then, and ``make eco1-synth`` restored the file byte for byte (the hash that the ECO's change
stamp holds). Those two own checks were run again on the restored netlist, with the figures above.
The own checks are not yet part of ``make signoff-eco1``.
