CI run ci-08
============

``.ci/run`` ran on a clean clone of commit d0c10b2 with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in its environment, with nothing else running. It passed with exit 0 after
778 s (``ci-07``: 870 s).

.. code-block:: text

   parked_weight_stage BENCH PASS    5.5 s
   crossing_bounds BENCH PASS   19.4 s
   == function branch (exit 0)
   == grade branch (exit 0)
   == layout branch exit 0, function branch exit 0, grade branch exit 0
   CI exit 0 after 778 s

The function branch ran the twelve directed tests on the block's copy and again on the 1.6 GHz
grade's copy at 625 ps (``make grade-directed``), and all passed. The layout branch rebuilt flow-20
(``6_final.def`` sha256 89ff2b59f9fc...) and the grade branch 1g6-f18 (52869535d606...) byte for
byte. The route checks read the block's two outputs and the grade's eleven ends at the figures that
``signoff/pending`` lists, and passed; the bad cases of the route and floorplan checks failed as they
must. Both pairs of equivalence proofs came out EQUIVALENT, and the bad case of the routed proof came
out NOT-EQUIVALENT. The lock check had no shared lock beside the clone and reported N/A, as in
earlier CI runs.

The clone did not hold commit 70c1954, which came after it and changes only a guard in
``crossing_bounds`` for a failing first trial.
