Own target checks on flow run flow-14
=====================================

``make checks ir-profile`` ran on the routed database of flow run ``flow-14`` (RTL of commit
ef9cfac with assertions added, ``6_final.odb`` with the ECO stage's ``5_eco.spef``), with
CHECK_DIR=build/targets-f14 and four simulator threads. Every target passed. The ``-bad``
variants were not run again on this layout, except the TAP test's (``runs/tap-netlist.rst``).

=======================  ============================================  ================  ======
target                   figure                                        limit             result
=======================  ============================================  ================  ======
clock gating, synthesis  99.42% of 26,621 flops                        at least 95%      PASS
clock gating, layout     99.42% of 26,621 flops                        at least 95%      PASS
SLVT share, layout       16.75% of 110,856 cells                       at most 35%       PASS
starting utilization     61.95% of the 39,894 um2 core                 62% +- 1          PASS
scan shift               17 of 17 chains shift                         17                PASS
four-state reset, RTL    0 of 11 control outputs unknown               0                 PASS
four-state reset, gates  0 of 11 control outputs unknown               0                 PASS
macro enables, idle      0 enabled macro cycles                        0                 PASS
macro enables, load      0 unused of 101,592 enabled macro cycles      0                 PASS
idle power               10.49% of full load                           at most 15%       PASS
frozen power             39.10% of full load (131-cycle window)        at most 45%       PASS
TAP and MBIST, gates     42 of 42 checks, zero delay, SS and FF SDF    every check       PASS
=======================  ============================================  ================  ======

Power comes from the simulation of the routed netlist with its extracted parasitics. Standard
cells drew 52.32 mW over the workload (33.6 to 11,313.0 ns), 5.49 mW idle (33.0 to 2,031.0 ns)
and 20.46 mW in the frozen window (640.4 to 728.3 ns). The SRAMs are counted by access rate:
21.20 mW over the workload (27.3% mean access rate), 4.40 mW idle and 31.25 mW frozen, where
their Liberty views give about 125 mW whatever the access. The SRAM views are typical only, so
every power figure is an estimate. On ``eco-05`` the SLVT share was 15.68%, idle power 10.16%
and frozen power 38.71%.

The IR window was profiled again on this layout (``make ir-profile``, 17 steps of 1,024 cycles,
50 um tiles, SRAMs by access rate). The hottest tile is again x100_y100 at step 14, 9,581.4 to
10,263.4 ns: 9.71 mW against its workload mean of 8.37 mW (+16.0%), with the block at 75.03 mW
against 73.55 mW. The window of the power and IR checks is therefore unchanged.
