CI runs ci-05 and ci-06
=======================

``.ci/run`` ran on a clean clone of commit 6693848 with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in its environment, beside the own checks of ``make signoff`` after sign-off
run final-09. It passed with exit 0 after 1,090 s (18.2 minutes; ``ci-04``: 913 s, with nothing else
running).

.. code-block:: text

   == function branch (exit 0)
   == grade branch (exit 0)
   == grade early sign-off (exit 0)
   == layout branch exit 0, function branch exit 0, grade branch exit 0

The layout branch rebuilt flow-18 byte for byte (``6_final.def`` sha256 38a388fabcc9...), its route
check passed with no pending row, and both proofs ended EQUIVALENT, with the bad case NOT-EQUIVALENT.
The grade branch rebuilt ``1g6-f15`` (101de3441fd4...) from the sources of its signed-off layout, its
route check passed at the two ends that its rows name, its route and floorplan bad cases failed as
they must, and its early sign-off passed. The function branch passed lock (not applicable outside the
project's own tree), design, bench, coverage and mutants of the block (28 of 30 and 20 of 20, the two
clock-gate survivors), and lock, design and bench of the grade at 625 ps.

Not run in ci-05: the directed tests. CI's function branch was meant to run ``make directed`` first,
but at 6693848 the rule did not call it; it does from b53ad70. ``make directed`` was run on its own afterwards: 9 of 9 passed,
and with the bench built without optimization the step takes 46 s.

CI run ci-06
------------

``.ci/run`` ran again on a clean clone of 80b3282, in the same environment and with nothing else
running, and passed with exit 0 after 882 s (14.7 minutes). Its function branch ran ``make directed``
first (9 of 9 passed), the layout branch rebuilt flow-18 (38a388fabcc9...) and the grade branch
``1g6-f15`` (101de3441fd4...), and every branch ended with exit 0.
