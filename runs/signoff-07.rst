Whole sign-off run final-07 on flow run flow-16
===============================================

``signoff run signoff/mxu.toml -D flow=build/flow/mxu-f16 -j 10 --record`` on flow run ``flow-16``
(scripts and views of commit 7545947, RTL of ef9cfac with assertions), started at 04:32.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed

It ended after 91 minutes in SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and
record had nothing to judge (a recording run writes ``runs/signoff.csv`` and compares nothing).

.. code-block:: text

   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  faults       25 of 25 items passed, 588 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, levels, record

Setup at SS is +3.0 ps (``m_axi_wready`` into ``u_axi.u_w_slots.select[6]``), hold at FF +3.4 ps
(``m_axi_awready`` into ``u_axi.u_aw_slots.select[1]``), shift +1,571 ps. The static drop is
1.34% on VDD and 1.57% on VSS in the profiled window, with 177.0 mW in the window of which the
macros' Liberty power is 124.6 mW. Cell area 18,332.4 um2, 110,067 timed endpoints of which
12,750 are excepted by 16 exceptions. The clock slew that failed in ``final-06`` passes. No
second whole run compared the recorded figures, and no release run was made.
