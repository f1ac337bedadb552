CI run ci-07
============

``.ci/run`` ran on a clean clone of commit 93b5bd5 with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in its environment, with nothing else running. It passed with exit 0 after
870 s (14.5 minutes; ``ci-06``: 882 s).

.. code-block:: text

   crossing_bounds BENCH PASS   11.3 s
   == function branch (exit 0)
   == grade branch (exit 0)
   == grade early sign-off (exit 0)
   == layout branch exit 0, function branch exit 0, grade branch exit 0

The function branch ran the eleven directed tests, ``precheck_cancel`` and ``crossing_bounds`` among
them, and all passed. The layout branch rebuilt flow-18 (``6_final.def`` sha256 38a388fabcc9...) and
the grade branch 1g6-f15 (101de3441fd4...) byte for byte. Both pairs of equivalence proofs came out
EQUIVALENT, and the bad case of the routed proof came out NOT-EQUIVALENT, as it must. The lock check
had no shared lock beside the clone and reported N/A, as in earlier CI runs; the whole sign-off runs
compare it.
