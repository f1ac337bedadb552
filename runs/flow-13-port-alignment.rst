Port budgets timed alike in the flow and sign-off, and the write-ready pin in its data group
==========================================================================================

Sign-off run ``final-05`` on flow run ``eco-05`` missed setup at SS by 5.7 ps on three ends,
``m_axi_wready`` into the write slots' select copies. The flow saw the same input paths within
0.4 ps, but it read every AXI output about 38 ps worse at SS and 21 ps worse at FF than sign-off.
The output budgets count from the register nearest the mean clock arrival. The flow's timer took
that register at its early arrival for setup, less the reconvergence credit, where sign-off takes
its late arrival, and the reverse for hold. So the flow saw the select copies' paths to
``m_axi_wdata`` fail (-14.3 ps at SS) where sign-off passed them by 23.5 ps, and every repair move
that would have clocked the copies later or given the ready path area was taken back.

Two changes followed.

- The flow reads the port budgets on the ideal edge and restates them once the tree is built,
  inputs against the reference register as the constraints give it and outputs with the reference
  register's latency as sign-off counts it (late at the slow corner for setup, early at the fast
  corner for hold). They are restated whenever the parasitics change, in the clock-tree, route and
  ECO stages. With both corners loaded, output setup at the fast corner and output hold at the slow
  corner read optimistic; neither binds (sign-off ``slack-j``: FF setup +88.8 ps, SS hold +23.4 ps).
  The ECO stage's threshold swap no longer takes output paths along for the old difference.
- The select copies sit along the 256 data pins, 85 um from end to end, and ``m_axi_wready`` was
  placed at the group's west end, so its wire to the far copies took the input budget. The
  floorplan now puts the ready pin in the middle of the ``m_axi_wdata`` group, in the place of the
  data pin found there (``m_axi_wdata[191]``, x = 172.7 um).

Runs
----

``flow-13`` had the alignment alone; ``flow-14`` has both. The functional figures of ``flow-13``
come from a one-corner session of the flow's own timer on its extracted wires with ``scan_en`` at
0; those of ``flow-14`` from sign-off.

=============================  ===============  ===============  ===============
                               eco-05           flow-13          flow-14
=============================  ===============  ===============  ===============
clock tree, slow WNS (ps)      -87.2            -79.6            -60.3
route, slow WNS (ps)           -52.9            -35.3            -59.8
ECO, flow's slow WNS (ps)      -33.7            -21.6            -20.1
functional setup at SS (ps)    -5.7 (3 ends)    -10.8 (13 ends)  +2.9
hold, worst corner (ps)        +3.8             not run          +2.9
=============================  ===============  ===============  ===============

The flow's own slow WNS after the ECO stage is ``scan_en`` into clock-gate enables, which the
layout constraints leave free so that scan paths get their hold repair; functional sign-off holds
``scan_en`` at 0 and the shift mode times it at 10 ns. In ``flow-13`` the ready pin still stood at
the group's end and all eight select copies missed (-2.2 to -6.2 ps), with ``m_axi_arvalid`` at
-10.8 ps from a new placement. In ``flow-14`` sign-off ``slack-j`` passes all 48 timing items. The
closest ends at SS:

.. code-block:: text

   setup  +2.9 ps  u_axi.u_w_slots.select[6]/D     from m_axi_wready
   setup  +3.1 ps  u_axi.u_w_slots.select[7]/D     from m_axi_wready
   setup  +3.3 ps  u_axi.r_data_q[189]/D            from m_axi_rdata[189]
   setup  +3.7 ps  u_array.g_row[1].g_col[6].u_pe.psum_q[21]/D
   hold   +2.9 ps  u_axi.u_aw_slots.select[1]/D    from m_axi_awready (FF)

A rebuild of ``flow-14`` from the scripts gave a byte-identical final DEF.

Correlation
-----------

``make timing-correlation`` times sign-off's worst endpoints in the flow's timer, one corner a
session, on the routed database of ``flow-14`` with the extracted wires of sign-off run ``slack-j``:
the 20 worst setup and hold ends and the 10 worst output-port setup and hold ends at SS and FF.
The table is ``runs/timing-correlation.tsv``, written by that target.

107 of the 120 rows agree within 2 ps; every register endpoint agrees within 1.5 ps. The 13 others
are output ports (``m_axi_arvalid``, ``m_axi_bready``, ``m_axi_rready``, ``m_axi_awvalid``,
``m_axi_wvalid``; five of them appear twice at FF, among the worst setup ends and among the worst
output ends), where the flow reads 2.3 to 3.5 ps worse. The two timers pick different reference
registers of the same mean arrival: at SS sign-off takes ``u_st_agu.g_addr[7].addr_queue_q[4]``
and the flow ``u_axi.r_data_q[132]``, both at 348.6 ps midway between early and late, and their
late arrivals differ by that much. The difference is on the safe side for the flow.

=========  ======================  ==========  ========================
corner     endpoints compared      within 2 ps  largest difference (ps)
=========  ======================  ==========  ========================
SS         60                      57          -3.5 (``m_axi_arvalid``)
FF         60                      50          -3.1 (``m_axi_wvalid``)
=========  ======================  ==========  ========================
