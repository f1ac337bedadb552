Sign-off run final-09 of the mended block
=========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` ran on commit b5a2d62 in the working
checkout, on flow run flow-18 (``runs/flow-17-mended-layout.rst``), which ``make final`` had rebuilt
byte for byte from trial try6. It ran every check of ``mxu`` and ended SIGNOFF PASS after 48 minutes.
It wrote its figures to ``runs/signoff.csv``, so its record check had nothing to compare. A second
whole run without ``--record`` and a release run were not made.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        48 of 48 items passed, 727 s
   PASS  gatesim      24 of 24 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1717 s
   PASS  mutants      2 of 2 items passed, 1943 s
   PASS  clocks       22 of 22 items passed, 2386 s
   PASS  faults       35 of 35 items passed, 1065 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, levels, record

The three failures of final-08 are gone. The gate simulation's ``reset_host`` passes with every seed on
both netlists after the store AGU change. Port registers lie within 17.1 ps of the mean arrival at SS
(final-08: 46.8 ps), with the AXI registers back in the band under the north pins. The faults check ran
all 35 faults, the seven that take a mend out again among them, and each was caught.

.. list-table::
   :header-rows: 1

   * - figure
     - final-08 (flow-17)
     - final-09 (flow-18)
     - release-11 (release 1.1)
   * - setup at SS, ``func``
     - +2.5 ps
     - +3.1 ps (``m_axi_rdata[99]`` into ``u_axi.r_data_q[99]``)
     - +2.6 ps
   * - hold at FF
     - +4.1 ps
     - +3.8 ps
     - +3.5 ps
   * - port skew at SS (limit 33.3 ps)
     - 46.8 ps (fail)
     - 17.1 ps
     - passed
   * - IR drop, VDD and VSS (limit 2.4%)
     - 1.49%
     - 1.42% and 1.25%
     - 1.34% and 1.57%
   * - power in the IR window (TT, macros by Liberty)
     - 179.7 mW
     - 178.9 mW (macros 124.5 mW)
     - 177.0 mW
   * - cell area, synthesized cells, registers
     - 19,243 um2, 84,439, 26,604
     - 18,752 um2, 86,478, 26,604
     - 18,326 um2, 84,431, 26,600
   * - workload, coverage, mutants
     - 96.74%, 98.2% / 95.4%, 28 of 30 and 20 of 20
     - 96.74%, 98.2% / 95.4%, 28 of 30 and 20 of 20
     - 96.74%, 98.4% / 95.7%, 28 of 30 and 20 of 20
   * - faults
     - form errors
     - 35 of 35
     - 28 of 28
