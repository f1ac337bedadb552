Release run release-111 of release 1.1.1 on a clean checkout
============================================================

Release 1.1.1 is the block of release 1.1 with the seven mends that followed it, laid out again from its
own sources as flow run flow-18. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8``
ran on a fresh clone of commit 3cec099 beside the project's shared folder, with an empty build folder,
an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in its environment. It rebuilt the
layout from RTL to GDS (flow stages 372 s), wrote the hand-off views and the picture, ran every check
of ``mxu`` with the release bars, then the project's own target checks, the hand-off checks, the
port-clock table and the timing correlation. It ended with exit 0 after 3,722 s (62 minutes), on
2026-12-25 from 07:11 to 08:13 UTC.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        48 of 48 items passed, 506 s
   PASS  bench        17 of 17 items passed, 527 s
   PASS  crossings    9 of 9 items passed, 533 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1325 s
   PASS  mutants      2 of 2 items passed, 1392 s
   PASS  clocks       22 of 22 items passed, 2096 s
   PASS  faults       36 of 36 items passed, 659 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, levels

The rebuilt layout equals flow-18 byte for byte (``6_final.def`` sha256 38a388fabcc9...,
``6_final.v`` 9323933871718...), and the checkout was unchanged after the run: the views in ``views/``,
both pictures in ``doc/``, ``runs/port-clocks.tsv`` and ``runs/timing-correlation.tsv`` were rebuilt
equal to the committed ones. The record check compared the run's 25 main figures with the rows that
final-09 wrote to ``runs/signoff.csv``, and of the report's 125 figures only the RTL simulation's time
differs from final-09 (17.6 s against 20.4 s). The faults check planted 36 faults and caught each: the
28 of release 1.1, the seven mends taken out again, and ``revert_precheck_live``, which the directed
test ``precheck_cancel`` catches (run record "Directed test of a pre-check lookup taken as its context
is cancelled").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 (``release-11``)
     - 1.1.1 (``release-111``)
   * - setup at SS, ``func``
     - +2.6 ps
     - +3.1 ps (``m_axi_rdata[99]`` into ``u_axi.r_data_q[99]``)
   * - hold at FF
     - +3.5 ps
     - +3.8 ps
   * - static drop, VDD and VSS
     - 1.34%, 1.57%
     - 1.42%, 1.25%
   * - power in the IR window (TT)
     - 177.0 mW
     - 178.9 mW
   * - cell area, synthesized cells, registers
     - 18,326 um2, 84,431, 26,600
     - 18,752 um2, 86,478, 26,604
   * - faults planted by sign-off
     - 28 of 28
     - 36 of 36

The own checks after it passed with final-09's figures: clock gating 99.48% of 26,604 flops,
utilization 61.97%, SLVT 22.46% of 116,326 cells, scan 17 of 17 chains, four-state reset 0 of 11 on the
RTL and the netlist, memory enables 0 idle and 0 unused of 101,592, idle and frozen power 10.51% and
38.56%, TAP and MBIST 42 of 42 without delays and at SS and FF, 26 of 26 hand-off items, and 115 of 120
ends within 2 ps between the flow and sign-off.

The directed tests are not part of sign-off's bench, which takes twelve runs and has them filled by the
locked bench, so this run did not run them apart from the faults' commands. ``make directed`` passed
10 of 10 on commit 3cec099 in the working checkout after the run (40 s).
