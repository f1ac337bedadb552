Flow runs flow-17 and flow-18: the block laid out again with the mended RTL
===========================================================================

The block's layout is now built from its own sources, which carry the MBIST status change of release
1.1 and the seven mends that followed it (feeder spacing, a slot's loads-done flag, cancelled store
lookups, the event handshake, the ``stopped`` guard, the fabric copy through ``hresetn`` and the
drain count). Release 1.1's layout came from an ECO on the 1.0 layout, so this is the first full run
of the flow on these sources.

Trials
------

The first run on the sources before the mends, with the settings of release 1.0, missed setup at SS
after the ECO stage. Its worst ends were the AW and W slots' select registers from ``m_axi_awready``
and ``m_axi_wready``, and the placed layout was at -16.1 ps. The 1.6 GHz grade had closed the same
classes with flow features that were off for the block, so those features were tried on the block.
The trial with the AXI register band under the north pins (``try2``) met timing but put the array
region at 65.0% after placement, over the floorplan check's limit of 65%. The band takes 16 rows of
the whole width for the port's registers alone, so the other cells pack closer. On the mended RTL
the band placed worse as well (``try3``, -26.2 ps at placement), and the run without it (``try4``)
met timing with the array region at 63.9%. The block now uses every grade feature but the band.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - settings
     - placed WNS
     - ECO stage, setup at SS
     - hold at FF
     - array density
   * - folded (``make final`` at fba3f50)
     - before the mends
     - release 1.0
     - -16.1 ps
     - -7.2 ps (``u_axi.u_aw_slots.select[1]``)
     - +5.2 ps
     - not read
   * - try1
     - before the mends
     - SLVT budget, SLVT and hold-buffer recovery, port clock buffer
     - -7.2 ps
     - -2.5 ps
     - +1.0 ps
     - 64.0%
   * - try2
     - before the mends
     - the grade's settings
     - -13.4 ps
     - +1.8 ps
     - +1.5 ps
     - 65.0% (fails)
   * - try3
     - mended
     - the grade's settings
     - -26.2 ps
     - +1.6 ps
     - +1.6 ps
     - 64.8%
   * - try4, flow-17
     - mended
     - the grade's settings without the register band
     - -10.7 ps
     - +1.8 ps (``u_axi.r_data_q[146]``)
     - +4.7 ps
     - 63.9%

``make final`` at a532544 rebuilt ``try4`` byte for byte (``6_final.def`` sha256 f9ebf1ffa6ff...).
Timed as sign-off times it, one corner a session on the flow's extraction
(``grade/period_report.tcl`` with the block's constraints), the worst end of flow-17 is an AXI read
data capture register at +0.5 ps:

.. code-block:: text

   worst setup slack 0.5 ps
   0.5   u_axi.r_data_q[146]$_DFF_P_/D   m_axi_rdata[146]
   1.7   u_axi.r_data_q[9]$_DFF_P_/D     m_axi_rdata[9]
   1.9   u_axi.r_data_q[211]$_DFF_P_/D   m_axi_rdata[211]

The floorplan check passes on the floorplan (61.7%) and on the placed layout. The ECO stage
swapped 324 cells to SLVT and gave no port register a clock buffer of its own.

Flow-17 went to the whole sign-off run final-08 (``runs/signoff-08.rst``).

Flow-18
-------

Final-08 failed on a store AGU fault in the gate simulation and on port skew at SS (46.8 ps against
33.3 ps). The store AGU change moved the netlist, and the run without the register band then missed
setup at SS by 42.3 ps on 312 ends, every one an AXI read data capture register far from the north
pins (placed at -23.0 ps). The same RTL with the band (``try6``) met timing, and its port groups lay
within 15.5 ps of the mean arrival on the flow's extraction, where flow-17's AXI registers had spread
from 300.1 to 358.3 ps. The band's placement is steadier because it holds the port's registers under
their pins whatever the rest of the netlist does, so the block takes it again.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - placed WNS
     - ECO stage, setup at SS
     - hold at FF
     - array density
     - port groups at SS (flow's extraction)
   * - without the band
     - the grade's without the band
     - -23.0 ps
     - -42.3 ps, 312 ends (``u_axi.r_data_q[206]``)
     - not read
     - not read
     - not read
   * - try6, flow-18
     - the grade's
     - -33.4 ps
     - +2.5 ps (``u_axi.r_data_q[99]``), outputs +13.1 ps
     - +3.5 ps
     - 65.0% (limit 65%)
     - 323.0 to 353.5 ps, mean of all registers 338.0 ps

``make final`` at 5965587 rebuilt ``try6`` byte for byte (``6_final.def`` sha256
38a388fabcc9...). The floorplan check passes on the floorplan (62.0%) and on the placed layout, with
the array region exactly at its limit.

The grade with the mends (``1g6-f16``, the grade's patches on the copy of 2d16676) missed setup at SS by
8.4 ps on 43 ends after its ECO stage: ``u_array.g_deskew[6].column_sum_q[31]`` at -8.4 ps, the W slots'
select registers and the reset-gated AXI outputs. The grade is therefore built from the sources of its
signed-off layout, and rebuilds ``1g6-f15``.
