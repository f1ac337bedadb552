Whole sign-off run final-06 on flow run flow-14
===============================================

``signoff run signoff/mxu.toml -j 6 --record`` on flow run ``flow-14`` (commit b1513bd scripts and
views, RTL of ef9cfac with assertions), the first whole run with the port alignment, the centred
ready pin, the faults as sign-off entries and the hand-off views. It ran 80 minutes, beside a CI
run and the own target checks, and was stopped in its faults check (20 of 25 faults planted,
none judged yet) once ``clocks`` had failed, so it wrote no verdict and no record.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 66.195 ps (at most 60), u_abuf.g_stage[1].row_q[0]$_DFF_P_/CLK; 1 of 26621 pins over
           fail slew/shift/TT: 66.195 ps (at most 60), u_abuf.g_stage[1].row_q[0]$_DFF_P_/CLK; 1 of 26621 pins over

Every other check that ran passed: lock, rebuilt, size, placement, structure, design, grid,
equiv, crossings, LVS, coverage, electrical, parasitics, slack, corners, macros, bench, rtl,
power, IR drop, routing, gate simulation, DRC, mutants (two power-only survivors), exceptions,
constrained, sdc and goals. Frozen, antenna and levels had nothing to judge.

The one clock pin over the limit belongs to a register that the ECO stage clocked one stage
earlier by moving it from its leaf buffer onto the clock gate's own net. The gate stands 81 um
from it, and the branch to it is slow at TT. The ECO stage now moves a register up only within
40 um of the upper net's driver (commit 7545947, flow run ``flow-16``).
