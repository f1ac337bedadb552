1.6 GHz grade laid out with the mends
=====================================

The grade's sources now carry the eight mends (run record "1.6 GHz grade on the mended sources"),
and its layout was built again from them with ``make grade-final``. Each run went from synthesis to
the ECO stage and was judged there by the flow's own timer at SS. Sign-off's whole run on the chosen
layout is recorded in the table of runs.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - ECO stage, setup at SS
     - failing ends
   * - 1g6-f15 (release 1.1's RTL)
     - as signed off in 1g6-02
     - -0.9 ps (sign-off +0.6 ps)
     - 2
   * - 1g6-f16 (seven mends)
     - the same
     - -8.4 ps
     - 43
   * - 1g6-f17 (eight mends)
     - ECO stage judges a port register's earlier clock by its shift
     - -26.7 ps
     - 12
   * - 1g6-f18
     - and hold buffers leave late paths by their own delay at each corner
     - -26.7 ps
     - 11
   * - 1g6-f19
     - and late port registers moved toward the mean arrival after the tree
     - -31.7 ps
     - 129

What failed in 1g6-f17
----------------------

Every failing end was in one of two classes.

- The write slots' select registers (``u_axi.u_w_slots.select[0..7]``) sit between ``m_axi_wready``
  and ``m_axi_wdata``, and both port budgets count from the registers' mean arrival. The tree
  clocked them 25 ps after it (393.6 against 368.9 ps at SS, midway between early and late), so the
  path from ``select[5]`` to ``m_axi_wdata[164]`` (clock to output 54 ps, buffer, an inverter with
  33 loads, the AND-OR select and the output buffer, 197 ps in all) missed by 26.7 ps. On the input
  side the same late capture clock needed two hold buffers on ``m_axi_wready`` at the fast corner
  (42 ps at SS), and the select inputs missed by up to 6.9 ps.
- ``u_array.g_deskew[7].column_sum_q[31]`` missed by 14.9 ps through three hold buffers (59 ps at SS)
  that the one-adder path from ``psum_carry_q[31]`` needs at the fast corner.

Attempts
--------

1. The ECO stage took a hold buffer out of a late path only where the fast corner's hold slack
   exceeded a fixed 15 ps. It now measures the buffer's own delay at each corner (8 to 10 ps at FF
   for these buffers) and checks each corner's hold slack against it. In ``1g6-f18`` one of the
   deskew path's buffers came out and that end reached -0.6 ps. The select inputs' buffers stay,
   since their fast-corner hold slack (7.0 ps) is below one buffer's delay (10.2 ps).
2. The ECO stage gave an earlier clock only to a register with 40 ps of setup and hold slack. A port
   register is now judged by the shift that the move takes. The select registers still keep their
   clock, because their inputs miss setup already, and a move that helps ``m_axi_wdata`` costs the
   same on ``m_axi_wready``.
3. After the tree, each port register more than 20 ps from the mean arrival was moved to the net one
   buffer up, or given a clock buffer of its own there, if that brought it within 20 ps by the
   placement estimate (``1g6-f19``). 233 registers moved, from 404 to 419 ps to 375 to 384 ps. The
   moves were judged one at a time, and their added load slowed the upper buffers: the write slots'
   data registers ended 130 ps late, and 129 ends failed, the worst ``m_axi_wdata[205]`` at -31.7 ps.
   The step was taken out of the flow again (commit bd7d572).

The grade's layout is ``1g6-f18``, rebuilt by ``make grade-final`` at bd7d572 with the same ECO-stage
figures. Setup at SS stays open with its best figure and cause in ``signoff/pending``. The select
registers' timing at 625 ps would need either their clock at the mean arrival without the hold
buffers that a late clock brings, or more copies of the select so that each drives fewer than 33
data bits; neither was tried, since the grade's sources take no change here but the mends.

Floorplan items of the grade on ``1g6-f18``: starting utilization 64.25% (against 62 +- 1) and the
array region at 69.8% after placement (against at most 65%), as listed before. Hold at FF +2.0 ps, no
router violation.
