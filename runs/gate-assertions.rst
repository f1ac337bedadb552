Clock-gate assertions against the two surviving mutants
=======================================================

Two mutants survive sign-off's mutants check in 1.0 and in the ECO 1 copy. Both change only when a
clock gate opens:

- ``mxu_tlb_order.sv``, the reset condition of a load-order entry (``rst_ni`` stuck at 1 in
  ``if (!rst_ni)``, in ``u_tlb.u_load_order.g_entry[3]``): the entry keeps its busy, wait and done
  flags through reset, so after a reset its clock gate stays open with no lookup in the entry;
- ``mxu_array.sv:96``, ``valid_skew[0]`` stuck at 1: row 0 sees a valid row in every cycle, so its
  data clock runs with no data in the row.

Neither changes an output: the registers behind each gate load nothing new while it is wrongly open.

The assertions
--------------

``eco/gate_assert.patch`` adds two assertions to the copy of the sources that release 1.1 is built
from (the 1.0 sources stay as released):

- in each load-order entry: the entry's gate enable, less its reset term (``entry_alloc || busy_q``),
  implies that the entry is being allocated or holds a lookup, which the queue's pointers tell
  independently (the ``count`` entries from ``head`` on). Only then can a resolve, a wake or a pop
  give its registers new data;
- in each array row: the row's data-clock enable, less its reset term, implies that a valid row is in
  that row, which the tag line's valid bits tell independently of the skew lines: row ``r`` holds
  data from ``r`` to ``r + N + 1`` cycles after ``in_valid``.

A form that asks for new data in every cycle where the gate is open does not hold on the design: an
entry's gate stays open for the whole wait of its lookup, and a row's data clock for the whole
passage of a row. The assertions therefore bound each enable by the window in which its registers
take new data.

Synthesis reads no assertion. The copy's synthesized netlist with the patch is the same file as
without it (sha256 d1b1af647e00001c...), so the ECO layout does not change.

Runs
----

On 2026-12-23, in the working checkout at commit 282eec8 with the patch applied to a copy of
``rtl/``, ``tb/run_bench.sh`` (twelve runs, assertions on, zero initial values): all twelve runs
passed, no assertion failed. The same build with Verilator's random and all-ones initial values
fails at time 0 on an older assertion of ``mxu_axi.sv`` before reset is applied, so those starts say
nothing about the new ones.

Each surviving mutant was then written into the RTL as a fault (``tests/faults/gate_entry_reset.patch``
in both load-order queues, ``tests/faults/gate_row_valid.patch`` in row 0) and the bench run again
with the assertions:

.. code-block:: text

   gate_entry_reset  reset_engine  BENCH FAIL  [2019000] mxu_tlb_order.sv:112: Assertion failed in
                                               mxu_tb.dut.u_tlb.u_store_order.g_entry[3]: entry 3 clock
                                               enabled with no lookup in it
                     review_cases  BENCH FAIL  (u_load_order.g_entry[3], at 13,034 ns)
                     10 other runs BENCH PASS
   gate_row_valid    all 12 runs   BENCH FAIL  [22000] mxu_array.sv:182: Assertion failed in
                                               mxu_tb.dut.u_array.g_row[0]: row 0 data clock enabled
                                               with no data in the row

Both faults are entries of the sign-off configuration ``mxu_eco1`` (``fails =
"bench:run/test=reset_engine"`` and ``"bench:run/test=workload"``), built with ``make eco1-src`` as its
other faults are.

Sign-off's function checks of ``mxu_eco1`` (``make eco1-function-run``, lock, design, bench, coverage
and mutants) passed with the patch in the copy: bench 17 of 17 items, coverage passed, mutants 28 of
30 and 20 of 20, with the same two survivors.

Why the mutants survive the assertions
--------------------------------------

The mutants check simulates the netlist that Yosys writes from the mutated RTL
(``mutants/mutated.v`` of the run, written by ``write_verilog`` from Yosys's reading of the RTL), and
that reading keeps no assertion: the file holds none. An RTL assertion therefore cannot catch a
mutant there, and the bench may not reach inside the design to check it from outside. The two
mutants stay survivors of the mutants check; the same changes made in the RTL are caught by the
assertions in the bench, through the faults above.
