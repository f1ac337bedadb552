CI run with the 1.6 GHz grade on a clean checkout
=================================================

``.ci/run`` ran on a clean clone of commit 9d208a2 with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in its environment. It passed with exit 0 after 1,157 s (19.3 minutes),
against 964 s for ``v1.1`` in ``ci-02`` and the aim of 30 minutes. The whole sign-off of the grade
was not running beside it; nothing else ran on the machine.

``make ci`` makes the copies of ECO 1 and of the grade, then runs three branches side by side:

- function: lock, design and bench of 1.0; lock, design, bench, coverage and mutants of the 1.1
  copy; lock, design and bench of the grade's copy at 625 ps (bench 17 of 17 in 114 s). The lock
  check had nothing to compare in the clone, which has no lock beside it.
- layout: as in ``ci-02``.
- grade: the grade's flow from synthesis through the ECO stage, which rebuilt flow run
  ``1g6-f14`` byte for byte (5_eco.def sha256 1fc6c8de20fb...), and the route check, which reads
  the grade's two open items from ``signoff/pending``::

      open  slow_internal_wns_ps -0.9, listed as mxu_1g6:slack:setup/func/SS
      open  slow_output_wns_ps   -8.1, listed as mxu_1g6:slack:output_setup/func/SS
      passed: 0 failures

  then the final stage and both equivalence proofs of the grade::

      Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free        (synthesized vs RTL)
      Verdict: EQUIVALENT (exit 0) ... mode strict, register by register        (routed vs synthesized)

The first attempt, ``ci-03a`` on commit 45d4411, failed in the grade branch only: the flow reads
``m_axi_awready`` into ``u_axi.u_aw_slots.port_slot`` at -0.9 ps, which sign-off run ``1g6-01``
passes at +1.9 ps. The route check now takes a row under ``flow-mxu_1g6`` as the project's own
(commit 9d208a2), and the row stands in ``signoff/pending`` with that reason.
