CI run on a clean checkout after the grade's sign-off
=====================================================

``.ci/run`` ran on a clean clone of commit 027e166 with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in its environment, with nothing else running. It passed with exit 0 after
913 s (15.2 minutes; ``ci-03``: 1,157 s): the function, layout and grade branches all ended with
exit 0. The grade's flow rebuilt flow run ``1g6-f15`` (6_final.def sha256 101de3441fd4..., as in the
working checkout), its route check read the two project-own flow rows of ``signoff/pending`` and
passed, and both grade proofs ended EQUIVALENT. The layout branch rebuilt flow-16's 6_final.def
(sha256 a4de46d02612...). The floorplan check's bad case failed as it must (5 failures).
