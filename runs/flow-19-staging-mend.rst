Flow runs flow-19 and flow-20: the block laid out with the staging mend
=======================================================================

The staging mend (the weight and activation buffers report staged beats, and the load path is idle
only when none is staged) adds two outputs and two gates to the RTL of release 1.1.1. A new layout
was chosen over an ECO on ``flow-18``, since the flow rebuilds the block from its sources in about ten
minutes. ``flow-19`` is that run with the flow of ``flow-18`` unchanged.

flow-19
-------

``flow-19`` met setup at SS after the ECO stage (+2.6 ps at ``u_axi.r_data_q[158]``, outputs +9.8
ps) and hold at FF (+3.0 ps), with no router violation. The floorplan check failed on the array
region, 65.6% after placement against the limit of 65%. Placement's timing-driven sizing takes the
cells from 62.2% of the free area to 65.3% (the placer's minimum feasible density), and the array
region is filled at about that average. ``flow-18`` had placed it at 65.0%, so a netlist that
differs in a few gates can move it over.

Placement trials
----------------

Each trial ran placement from the floorplan of ``flow-19`` and was judged by the floorplan check and
the placed slack (ideal clocks).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - array region
     - placed WNS
   * - flow-19
     - none
     - 65.6% (fails)
     - -9.8 ps
   * - p19a
     - partial blockage over the region, density at most 62%, kept through placement
     - none: the legalizer counts the blockage as full (DPL-0038)
     -
   * - p19b
     - the same blockage, taken off after global placement (62% and 60%)
     - 50.5% with either figure: global placement counts it as full as well (minimum feasible
       density 81.7% elsewhere)
     - -13.2 and -27.7 ps
   * - p19c
     - global placement to an overflow of 0.05 (0.1)
     - 65.6% (fails)
     - -14.7 ps
   * - p19d
     - the array's cells padded by one site
     - 64.9%
     - -26.2 ps
   * - p19e
     - strips of the region kept free in global placement, 4% of its width
     - 63.7%
     - -24.5 ps
   * - p19f
     - the same, 6%
     - 63.2%
     - -17.4 ps

Since a blockage reads as full to both placers, the share of the region that is to stay free is
blocked in full, as narrow strips (0.4 um every 10 um for 4%) that are taken off once global
placement is done. The legalizer and repair then work on the whole core, and the region ends that
share under the average. Padding spreads only the array's own cells and lets other logic fill in.

Both strip trials were run to the end:

- ``flow-19f`` (6%) missed setup by 5.3 ps on nine ``m_axi_araddr`` outputs, launched from
  ``u_axi.u_ar_slots.select[0]``, whose clock the tree put 41 ps after the mean arrival.
- ``flow-19e`` (4%) missed by 0.9 ps on ``m_axi_awvalid`` and 0.3 ps on ``m_axi_rready``, both from
  the engine's reset synchronizer ``u_rst_sync.q`` through the reset gate to the north pins.

flow-20
-------

The synchronizer's clock is at the mean arrival (344.0 ps against 346.4 ps at SS), so clock skew is
not the cause. The ECO stage would have given it an earlier clock only if its output hold slack
(38.4 ps) were above the 40 ps that any early launch needed, and its upper clock driver is 40.8 um
away, beyond the 40 um that the move allows. Two ECO-stage rules were made exact instead of fixed:
a port register's earlier clock is judged by the shift that it takes against its own setup and hold
slack, and a hold buffer comes out of a late path when the hold slack at each corner exceeds that
buffer's own delay there (was a fixed 15 ps at the fast corner). ``flow-20`` is ``flow-19e`` with
these rules. The synchronizer still stays on its leaf, because of the reach, and the result is
``flow-19e``'s: the same 24 hold buffers came out.

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were run on ``flow-20`` alone (``s20``,
``--only``). Slack passed at SS with +2.9 ps at ``m_axi_awvalid`` and +3.6 ps at ``m_axi_rready``,
where the flow reads -0.9 and -0.3 ps. The two timers take different reference registers of the same
mean arrival for the outputs, as noted for the 1.6 GHz grade. The two ends stand in
``signoff/pending`` under ``flow-mxu:slack:output_setup/func/SS`` with the flow's figures, which CI's
route check holds them to.

.. list-table::
   :header-rows: 1

   * - run
     - ECO stage, setup at SS
     - hold at FF
     - array region
     - router violations
   * - flow-18 (release 1.1.1)
     - +2.5 ps
     - +3.5 ps
     - 65.0%
     - 0
   * - flow-19
     - +2.6 ps
     - +3.0 ps
     - 65.6% (fails)
     - 0
   * - flow-19f
     - -5.3 ps, 10 ends
     - not read
     - 63.2%
     - 0
   * - flow-19e, flow-20
     - +2.7 ps inside, -0.9 ps on outputs (sign-off +2.9 ps)
     - +2.2 ps
     - 63.7%
     - 0

A step after the clock tree that moved late port registers toward the mean arrival was tried on the
1.6 GHz grade and taken out again (run record "1.6 GHz grade laid out with the mends"). It was off
for the block, and the tree stage with it in the script rebuilt ``flow-20``'s ECO-stage figures
unchanged.
