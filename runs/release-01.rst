Release run release-01 on a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran on a fresh clone of commit
cd1ca90 beside the project's shared folder, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in its environment. It rebuilt the layout from RTL to GDS (flow
stages 762 s), wrote the hand-off views and the picture, ran the whole sign-off with the release bars,
then the project's own target checks, the hand-off checks, the port-clock table and the timing
correlation. It ended with exit 0 after 111 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  slack        48 of 48 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 1850 s
   PASS  ir           2 of 2 items passed, 2250 s
   PASS  mutants      2 of 2 items passed, 2268 s
   PASS  clocks       22 of 22 items passed, 4163 s
   PASS  faults       25 of 25 items passed, 691 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, levels

The rebuilt layout equals flow run ``flow-16`` byte for byte (``6_final.def`` and ``6_final.v``), and
every figure equals that of ``final-07``: setup +3.0 ps at SS, hold +3.4 ps at FF, shift +1,571 ps,
177.0 mW in the IR window, worst drop 1.57% (VSS), cell area 18,332 um2, 12,750 of 110,067 timed
endpoints excepted. The record check compared the run's figures with ``runs/signoff.csv`` from
``final-07`` and passed all 25. The mutants check again leaves two survivors that change only
clock-gate activity (``mxu_tlb_order.sv:103`` and ``mxu_array.sv:96``).

The own checks on the same layout passed: clock gating 99.42% of 26,621 flops, SLVT 16.76% of 110,854
cells, utilization 61.95%, 17 of 17 chains shift, no unknown control output after reset on RTL and
netlist, no idle or unused macro enable, idle power 10.49% and frozen power 39.10% of full load, the
TAP and MBIST test 42 of 42 without delays and with the layout's SS and FF delays, and every hand-off
check. The timing correlation gave 107 of 120 endpoints within 2 ps, as on ``flow-14``.

A first attempt on commit a48d4d4 ended SIGNOFF FAIL in the faults check (16 of 25): ``make`` exports
``RTL_FILES`` for synthesis without the macro models, the bench script took that list, and each MBIST
fault's clean run failed to build. Commit cd1ca90 gives the bench script a name of its own
(``BENCH_RTL_FILES``). An earlier start in a clone without the shared folder was stopped because the
lock could not be compared there.
