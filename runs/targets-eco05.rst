Own target checks on flow run eco-05
====================================

``make -f checks/checks.mk checks`` ran on the routed database of flow run ``eco-05`` (RTL of commit
ef9cfac, ``6_final.odb`` with the ECO stage's ``5_eco.spef``), with CHECK_DIR=build/targets-r3 and
three simulator threads, beside the whole sign-off run ``final-05``. Every target passed. The
``-bad`` variants were not run again on this layout; their last runs are in ``targets-final.rst``.

=======================  ============================================  ================  ======
target                   figure                                        limit             result
=======================  ============================================  ================  ======
clock gating, synthesis  99.42% of 26,621 flops                        at least 95%      PASS
clock gating, layout     99.42% of 26,621 flops                        at least 95%      PASS
SLVT share, layout       15.68% of 112,152 cells                       at most 35%       PASS
starting utilization     61.95% of the 39,894 um2 core                 62% +- 1          PASS
scan shift               17 of 17 chains shift                         17                PASS
four-state reset, RTL    0 of 11 control outputs unknown               0                 PASS
four-state reset, gates  0 of 11 control outputs unknown               0                 PASS
macro enables, idle      0 enabled macro cycles                        0                 PASS
macro enables, load      0 unused of 101,592 enabled macro cycles      0                 PASS
idle power               10.16% of full load                           at most 15%       PASS
frozen power             38.71% of full load (131-cycle window)        at most 45%       PASS
MBIST and TAP, gates     bench run ``tap`` passes                      BENCH PASS        PASS
=======================  ============================================  ================  ======

Power comes from the simulation of the routed netlist and its extracted parasitics. Standard cells
drew 52.27 mW over the workload (33.6 to 11,313.0 ns), 5.31 mW idle and 20.23 mW in the frozen
window (640.4 to 728.3 ns). The SRAMs are counted by access rate (21.20 mW over the workload)
because their Liberty views give one figure whatever the access (124.93 mW). The same targets on ``eco-04`` gave the same results (SLVT 15.66%, frozen
38.69%). The SLVT share rose from 12.72% because the ECO stage moves the cells and registers of late paths to SLVT.
