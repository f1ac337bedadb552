Trial netlist and the choice of N
=================================

The first synthesis of the whole RTL at N = 8 ran at the slow corner (SS, LVT, RVT and SLVT, registers kept as
written) on the RTL as it stood at commit b33bac7 plus the first two bench fixes. It gave 74,729 cells, 22,109 of
them registers, in 11,929 um2 of cell area beside 10,714 um2 of macros. After scan flop replacement, the first
scan stitch and placement repair the layout held 82,214 placed cells (5,849 taps not counted).

The plan sets N between 5 and 8 to come nearest 80,000 placed cells. One PE synthesizes to about 490 cells and
the array to 24,759, so each row and column of PEs removed takes off about 5,600 cells at N = 7. N = 8 (82,214)
lies 2,214 from the target and N = 7 (about 76,000 placed) about 4,000, so N stays at 8.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - mxu_array
     - 24,759
     - 5,707
   * - mxu_tlb
     - 14,533
     - 3,258
   * - mxu_axi
     - 7,188
     - 3,708
   * - mxu_acc
     - 5,492
     - 1,333
   * - mxu_st_agu
     - 4,474
     - 1,429
   * - mxu_fault
     - 3,024
     - 852
   * - mxu_seq
     - 2,755
     - 1,061
   * - mxu_ld_agu
     - 2,653
     - 962
   * - mxu_abuf
     - 2,387
     - 558
   * - mxu_feed
     - 2,015
     - 807
   * - mxu_csr
     - 1,650
     - 599
   * - mxu_wbuf
     - 900
     - 283

The unit figures come from each unit synthesized alone, so they do not add up to the whole. The TLB came out at
14,533 cells against the plan's 6,000, mostly in 512 valid flops, 256 replacement pointers, the 16 walk trackers
and the two response queues.

Placement on that netlist reached a WNS of -9.0 ps and a TNS of -11.1 ps at SS with 5% OCV and 20 ps of
uncertainty, inside the -33 ps bound of the first pass. The worst paths:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ps)
   * - u_array.g_row[2].g_col[5].u_pe.act_q[3]
     - u_array.g_row[2].g_col[6].u_pe.product_sum_q[6]
     - -8.95
   * - u_ld_agu.addr_stride[0]
     - u_ld_agu.addr_va[47]
     - -2.19
   * - u_tlb.fifo_head[1]
     - u_tlb.req_vpn_q[27]
     - +0.58
   * - u_array.g_row[6].g_col[5].u_pe.psum_q[2]
     - u_array.g_row[7].g_col[5].u_pe.psum_q[23]
     - +0.90
   * - m_axi_bvalid (input)
     - u_axi.writes_open[4]
     - +1.92

An earlier snapshot of the same day had its worst paths from the reset synchronizer's output to the gated port
valid and ready outputs (m_axi_bready, arvalid, rready, wvalid) at -25.5 ps, because that net also carries the
engine's synchronous reset to about 20,000 loads. The later RTL met it, with little margin.

Two checks of the floorplan script failed on this placement and are open: the array region's density was 62.8%
against the 60% of the plan, because the cells average 0.16 um2 and not the 0.12 um2 that the plan assumed, and
the hclk scan chain holds 307 flops against 1,352 in each clk chain, so the 17 chains cannot be balanced within
10% without mixing clocks.
