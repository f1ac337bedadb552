CI run with ECO 1 on a clean checkout
=====================================

``.ci/run`` ran on a clean clone of commit 6b5d90a (tag ``v1.1``) with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in its environment, with nothing else running on the machine. It
passed with exit 0 after 964 s (16.1 minutes), against 1,994 s for ``v1.0`` in ``ci-01`` and the aim
of 30 minutes.

``make ci`` now makes the patched copy of ECO 1 and then runs two branches side by side, each in a
make of its own. The function branch ran sign-off's lock, design and bench of 1.0 and lock, design,
bench, coverage and mutants of the copy:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 48 s          (mxu)
   PASS  bench        17 of 17 items passed, 161 s         (mxu_eco1)
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 456 s
         note: survivor 1 (all): .../mxu_tlb_order.sv:115: ... in the logic of u_tlb.u_load_order.g_entry[3].busy_q
         note: survivor 17 (all): .../mxu_array.sv:96: u_array.valid_skew[0] stuck at 1

The layout branch ran the 1.0 flow to GDS (1_synth 38 s, 4_cts 176 s, 5_route 95 s and the rest under
30 s each), its route check (setup +0.9 ps at SS and hold +3.4 ps at FF by the flow's own summary),
the early sign-off on the placed layout, the floorplan check and its bad case (which ended with five
failures, as it must), the proof of the synthesized netlist against the RTL and of the
routed netlist against it (both EQUIVALENT) and the changed copy of the routed netlist (NOT-EQUIVALENT,
as required), then ECO 1 (copy synthesized in 63 s, change applied in 55 s, both modes timed) and its
two proofs (both EQUIVALENT).

Against ``ci-01``, the coverage and mutants checks of the 1.0 configuration moved out of CI. The 1.0
sources are released and change only through the ECO patches, and CI runs both checks on the copy,
which is those sources with the patches. Most of the saving comes from running the two branches at
once: the function branch is about 13 minutes of sign-off's simulation, and the layout branch about
16 minutes of layout and proofs. The time was taken on this machine (15 cores; the function branch
uses 4 and the layout 8); the CI service's own time is not known here.
