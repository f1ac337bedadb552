CI checks of the 1.6 GHz grade
==============================

Cause
-----

The route check took only the key of a pending row. The grade's two project-own rows each stand for
one end (``m_axi_awready`` into the AW slot's ``port_slot`` at -0.9 ps, ``m_axi_wdata[165]`` at
-0.2 ps), but the ECO stage's summary named no end, so either row waived any setup slack at SS, on
any end and of any size. The grade's CI branch ran its flow, the route check and the two proofs,
and neither the early sign-off nor the floorplan and scan check, which the 1.0 branch runs. The
floorplan check's pending key had no design name, so a miss of the grade could not be listed for
the grade alone.

Fix
---

The ECO stage's summary now names the worst end of each slack figure and lists its failing ends
with their slack, the ten worst, and their count. The existing lines are unchanged. The route check
passes negative slack only where every failing end has a row under its key that gives the end and
the flow's slack in the form "end NAME at SLACK ps", and the end reads no worse than that figure
less the tolerance that the check states. A row of the key alone, a summary without end names, and more failing ends than the
summary names all fail. The floorplan check reads rows under ``floorplan-DESIGN-ITEM``. The grade's
CI branch runs the route check's bad cases, the floorplan check on the grade's floorplan and placed
layout, and ``signoff run signoff/mxu_1g6.toml --early`` on the placed DEF beside the route stages,
and fails when any of them fails.

Runs
----

The grade was rebuilt from this branch at 4 threads (``make grade-final``). Its 5_eco.def and
6_final.def have sha256 101de3441fd4..., as flow run ``1g6-f15``, before and after the change to the
summary, which therefore leaves the layout as it was. The summary's new lines on ``1g6-f15``::

    slow_internal_wns_end u_axi.u_aw_slots.port_slot$_DFF_P_/D
    slow_internal_failing_ends 1
    slow_internal_failing u_axi.u_aw_slots.port_slot$_DFF_P_/D -0.9
    slow_output_wns_end m_axi_wdata[165]
    slow_output_failing_ends 1
    slow_output_failing m_axi_wdata[165] -0.2
    fast_hold_wns_end u_axi.r_data_q[213]$_DFF_P_/D

The route check on it, with the rows rewritten in the new form::

    open  slow_internal_wns_ps -0.9 at u_axi.u_aw_slots.port_slot$_DFF_P_/D, listed at -0.9 ps as flow-mxu_1g6:slack:setup/func/SS
    open  slow_output_wns_ps   -0.2 at m_axi_wdata[165], listed at -0.2 ps as flow-mxu_1g6:slack:output_setup/func/SS
    passed: 0 failures

The floorplan check on the grade failed on two items, which no run had measured on the grade with
this check::

    FAIL  utilization        64.4% of the core, target 62% at the floorplan
    FAIL  array_density      70.1% in 123 x 107 um at (54, 13), limit 65%

The utilization miss was known (64.37% by the own utilization check). The array region's density
follows from it. The placer reports the least density that the grade's netlist allows in the fixed
outline as ``Minimum Feasible Density 0.6906``, where 1.0's was 0.6251, so the array region could
only come under 65% if the rest of the core were packed above 69%. Mending either changes the
outline or the placement, so both stand in ``signoff/pending`` as ``floorplan-mxu_1g6-utilization``
and ``floorplan-mxu_1g6-array_density`` with their figures. Every other item passed, among them 17
chains holding 29,038 of 29,038 scan flops, no cell in a macro halo, pins on their edges and
layers, and the scan enable tree.

The early sign-off of the grade's placed layout::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 21 s
    PASS  exceptions   3 of 3 items passed, 481 s
    PASS  constrained  19 of 19 items passed, 481 s
    PASS  sdc          22 of 22 items passed, 483 s
    SIGNOFF PARTIAL mxu_1g6 (not signed off): 5 passed; ...

``make ci-grade THREADS=4 SIGNOFF_CORES=4`` on the built layout passed in 486 s, the bad cases and
both proofs included.

==============================================================  ====================  ====================
case                                                            before                after
==============================================================  ====================  ====================
``1g6-f15``, the two listed ends at their figures               passed                passed, 2 open
internal -40.0 ps, outputs -35.0 ps, no end names               passed (0 failures)   failed (5)
an end that no row names, -0.5 ps                               passed                failed
the listed end at -1.1 ps against its row's -0.9 ps             passed                failed
a second failing end (-0.3 ps) behind the listed one            passed                failed
three failing outputs, one named                                passed                failed
a hold end at FF under a row of the key alone                   open                  failed
floorplan check on the grade                                    not run in CI         passed, 2 open
early sign-off of the grade                                     not run in CI         PARTIAL, 5 passed
==============================================================  ====================  ====================

The route check's cases are judged for ``mxu_1g6``. The "before" column is the former check with
the rows as they were (with the key-only row of the cases' pending file for the hold case).

The 1.0 flow was rebuilt from this branch too (``make ci-flow flow-check flow-check-bad``, 4
threads). Its floorplan check passed on the floorplan and the placed layout with no row, and its bad
case failed with 5 failures as before. Its route check failed, with the former check as with this
one, because the layout built from the RTL of commit 2fd3f18 misses setup at SS at three ends that no
row lists::

    FAIL  slow_internal_wns_ps -7.2 at u_axi.u_aw_slots.select[1]$_DFF_P_/D: negative setup slack at SS, no row of mxu:slack:setup/func/SS names this end
    FAIL  slow_internal_wns_ps -7.1 at u_axi.u_aw_slots.select[0]$_DFF_P_/D: negative setup slack at SS, no row of mxu:slack:setup/func/SS names this end
    FAIL  slow_internal_wns_ps -2.5 at u_axi.u_w_slots.select[1]$_DFF_P_/D: negative setup slack at SS, no row of mxu:slack:setup/func/SS names this end

That miss belongs to the 1.0 layout and is neither mended nor listed here.

Time
----

The early run took 445 s and 483 s at ``-j 4`` in the two runs here, each beside other work. In CI
it runs beside the grade's clock tree, route and ECO stages, which took 549 s at 4 threads in the
rebuild (309 s, 183 s and 57 s), so it adds little to the branch.
The floorplan check takes about 1 s for both layouts, and the route check's bad cases less than a
second.

Not run
-------

``.ci/run`` and the whole ``make ci`` were not run, so the three branches side by side were not
timed together. At this commit the make rule of the grade's copy names the bench copy's folder
before the Makefile sets it, so ``make grade-src`` stops with "No rule to make target
'/design.json'". The runs above set ``COPY_DIR=build/copy`` on the command line. ``make ci`` itself
stops at once, since no included file defines ``eco1-src`` any more.
