Release run release-11 of release 1.1 on a clean checkout
=========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran on a fresh clone of commit
12dee8a beside the project's shared folder, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in its environment. ``make signoff`` now signs off the layout that
ships: it rebuilt the 1.0 layout from RTL to GDS (flow stages 349 s), made the patched copy,
synthesized it (57 s), applied ECO 1 to the routed 1.0 database (51 s), wrote the final views, timed
both modes at SS and FF, wrote the hand-off views, ran the whole sign-off of ``mxu_eco1`` with the
release bars, and then the project's own target checks, the hand-off checks, the port-clock table and
the timing correlation on the changed layout. It ended with exit 0 after 3,913 s (65 minutes), on
2026-12-23 from 22:38 to 23:43 UTC.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       6 of 6 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  slack        48 of 48 items passed, 508 s
   PASS  crossings    9 of 9 items passed, 512 s
   PASS  rtl          6 of 6 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 1396 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  clocks       22 of 22 items passed, 2164 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       28 of 28 items passed, 525 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu_eco1: 32 passed; not applicable: antenna, levels

The rebuilt 1.0 layout equals the one rebuilt in the working checkout byte for byte (``6_final.def``
sha256 a4de46d02612..., ``6_final.v`` ebc18cc6214f...), as do the copy's synthesized netlist
(d1b1af647e00...) and the changed layout (``6_final.def`` 3aff0992be7d..., ``6_final.v``
a5c5582affd1...). The committed views in ``views/eco1`` and both pictures in ``doc/`` were rebuilt
byte for byte. The record check compared the run's 25 main figures with the ``mxu_eco1`` rows that
``eco1-01`` wrote to ``runs/signoff.csv``, and all lie within its bounds. Every figure equals that of
``eco1-01``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 (``release-01``)
     - 1.1 (``release-11``)
   * - setup at SS, ``func``
     - +3.0 ps
     - +2.6 ps
   * - hold at FF
     - +3.4 ps
     - +3.5 ps
   * - setup in ``shift`` at SS
     - +1,571 ps
     - +1,571 ps
   * - static drop, VDD and VSS
     - 1.34%, 1.57%
     - 1.34%, 1.57%
   * - cell area
     - 18,332 um2
     - 18,326 um2
   * - placed cells, registers
     - 110,854, 26,621
     - 110,857, 26,600
   * - timed and excepted endpoints
     - 110,067 and 12,750
     - 109,983 and 12,666
   * - cells moved, resized, removed, added; nets rerouted
     - not applicable
     - 0, 0, 160, 163; 453

The faults check caught all 28 faults: the 25 of 1.0 carried into the copy, the 1.0 result path put
back, and the two surviving mutants planted in the RTL, which the copy's clock-gate assertions catch
(``runs/gate-assertions.rst``):

.. code-block:: text

   gate_entry_reset: caught by bench:run/test=reset_engine: %Error: mxu_tlb_order.sv:112: Assertion
     failed in mxu_tb.dut.u_tlb.u_store_order.g_entry[3]: entry 3 clock enabled with no lookup in it
   gate_row_valid: caught by bench:run/test=workload: %Error: mxu_array.sv:182: Assertion failed in
     mxu_tb.dut.u_array.g_row[0]: row 0 data clock enabled with no data in the row
   status_path_of_1_0: caught by bench:run/test=tap: BENCH FAIL 40950000 cycle 61486: sweep offset 5:
     status 000002 without done

The mutants check again leaves the two survivors that change only clock-gate activity (28 of 30 and
20 of 20).

The own checks on the changed layout passed: clock gating 99.50% of 26,600 flops, SLVT 16.76% of
110,857 cells, utilization 61.95%, 17 of 17 chains shift, no unknown control output after reset on the
patched RTL and the ECO netlist, no idle or unused macro enable, idle power 10.48% and frozen power
39.10% of full load, and the TAP and MBIST test 42 of 42 without delays and with the layout's SS and
FF delays. All 26 hand-off items passed against the changed layout and this run's report. The timing
correlation gave 107 of 120 endpoints within 2 ps. The port-clock table is ``runs/port-clocks-eco1.tsv``:
the ECO hangs its new ``tck`` registers on the nearest leaves of the ``tck`` tree, so the TAP's port
registers now lie at 160.6 to 174.1 ps at SS (1.0: 161.8 to 164.3 ps), inside the budgets that
sign-off's slack check holds.
