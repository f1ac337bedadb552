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

24 checks had passed when this record was written: lock, rebuilt, size, placement, structure,
design, grid, bench, equiv, coverage, crossings, LVS, electrical, parasitics, slack, corners, rtl,
power, gate simulation, macros, IR drop, DRC, routing and mutants (frozen and antenna had nothing
to judge). Setup at SS is +3.0 ps (``m_axi_wready`` into ``u_axi.u_w_slots.select[6]``), hold at
FF +3.4 ps (``m_axi_awready`` into ``u_axi.u_aw_slots.select[1]``), shift +1,571 ps. The static
drop is 1.34% on VDD and 1.57% on VSS in the profiled window. The clock, exception, constraint,
sdc, goals, faults and record checks had not ended.
