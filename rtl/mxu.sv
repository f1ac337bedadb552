module mxu
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [3:0]   ptw_req_id,
  output logic [35:0]  ptw_req_vpn,
  input  logic         ptw_rsp_valid,
  input  logic [3:0]   ptw_rsp_id,
  input  logic [35:0]  ptw_rsp_vpn,
  input  logic [27:0]  ptw_rsp_ppn,
  input  logic         ptw_rsp_fault,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [1:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [1:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [1:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         irq
);

  // engine reset and test controls
  logic test_en;
  logic rst_sync_n;
  logic rst_ni;

  assign test_en = scan_en | test_mode;

  mxu_sync #(.W(1)) u_rst_sync (
    .clk   (clk),
    .rst_ni(rst_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  // the synchronizer is bypassed in test mode so scan controls the reset
  assign rst_ni = test_mode ? rst_n : rst_sync_n;


  // engine status into the register block
  logic [1:0]       slot_full;
  logic [1:0]       slot_kind;
  logic [5:0]       slot_resume [2];
  logic [7:0]       slot_seq [2];
  logic [47:0]      slot_va [2];
  logic [7:0]       slot_tag [2];
  logic [1:0][5:0]  csr_slot_resume;
  logic [1:0][7:0]  csr_slot_seq;
  logic [1:0][47:0] csr_slot_va;
  logic [1:0][7:0]  csr_slot_tag;

  for (genvar s = 0; s < 2; s++) begin : g_slot_status
    assign csr_slot_resume[s] = slot_resume[s];
    assign csr_slot_seq[s]    = slot_seq[s];
    assign csr_slot_va[s]     = slot_va[s];
    assign csr_slot_tag[s]    = slot_tag[s];
  end

  // interconnect
  logic              csr_stop;
  logic              csr_cmd_valid;
  logic              csr_cmd_slot;
  logic [1:0]        csr_cmd_action;
  logic [7:0]        csr_cmd_seq;
  logic              cmd_accept;
  logic              cmd_reject;
  logic              csr_inv_valid;
  logic              csr_inv_all;
  logic [35:0]       csr_inv_vpn;
  logic              tlb_inv_busy;
  logic              eng_busy;
  logic              eng_stopped;
  logic              tile_done;
  logic              bus_err;
  logic              late_fault;
  logic              mbist_active;

  logic              pf_valid;
  logic              pf_ready;
  logic [47:0]       pf_act_va;
  logic [23:0]       pf_act_stride;
  logic [47:0]       pf_wgt_va;
  logic [47:0]       pf_out_va;
  logic [23:0]       pf_out_stride;
  logic [7:0]        pf_rows;
  logic [8:0]        pf_k;

  logic              kb_valid;
  logic              kb_ready;
  logic [0:0]        kb_wslot;
  logic [4:0]        kb_index;
  logic [0:0]        kb_group;
  logic [1:0]        kb_sub;
  logic [7:0]        kb_rows;
  logic [0:0]        kb_bank;
  logic              kb_first;
  logic              kb_last;
  logic [6:0]        kb_wbeats;
  logic              kb_issue_done;
  logic              kb_issue_group;
  logic [1:0]        kb_issue_sub;
  logic              kb_issue_last;
  logic              kb_issue_wslot;
  logic              kb_retire;
  logic              kb_retire_bank;
  logic              kb_retire_last;

  logic              acc_row_valid;
  logic              acc_row_bank;
  logic [6:0]        acc_row_idx;
  logic              acc_row_last;
  logic              acc_xrd_valid;
  logic              acc_xrd_window;
  logic              st_probe_bank;
  logic [6:0]        st_probe_row;
  logic              st_probe_hit;
  logic              st_xrd_hit;
  logic              acc_xrd_bank;
  logic [6:0]        acc_xrd_row;
  logic              acc_xrd_rvalid;
  logic [255:0]      acc_xrd_rdata;
  logic              acc_xwr_valid;
  logic              acc_xwr_bank;
  logic [6:0]        acc_xwr_row;
  logic [255:0]      acc_xwr_data;
  logic [N-1:0]      freeze;

  logic              admit_valid;
  logic              admit_slot;
  logic [223:0]      admit_desc;
  logic [1:0]        slot_busy;
  logic [1:0]        slot_reserved;
  logic [223:0]      slot_desc [2];
  logic [1:0]        slot_pending_load;
  logic              reissue_valid;
  logic              reissue_slot;
  logic              fault_busy;
  logic              bank_release_valid;
  logic              bank_release_bank;
  logic              restore_done;
  logic              park_valid;
  logic              park_slot;
  logic              park_bank;
  logic              park_has_bank;
  logic              park_has_data;
  logic              done_valid;
  logic              done_slot;
  logic              done_bank;
  logic              restore_valid;
  logic              restore_slot;
  logic              restore_bank;
  logic              inflight_zero;

  logic              ld_req_valid;
  logic              ld_req_slot;
  logic [5:0]        ld_req_start;
  logic [1:0]        wslot_free;
  logic [1:0]        group_free;
  logic              ld_take_wslot_valid;
  logic              ld_take_wslot;
  logic              ld_take_group_valid;
  logic              ld_take_group;
  logic              ld_release_wslot_valid;
  logic              ld_release_wslot;
  logic              ld_release_group_valid;
  logic              ld_release_group;
  logic              ld_wgt_done_valid;
  logic              ld_wgt_done_slot;
  logic              ld_wgt_done_wslot;
  logic [5:0]        ld_wgt_done_kb;
  logic              ld_grp_done_valid;
  logic              ld_grp_done_slot;
  logic [2:0]        ld_grp_done_index;
  logic              ld_grp_done_buffer;
  logic [1:0]        ld_slot_loaded;
  logic              wgt_idle;
  logic              act_idle;
  logic              ld_fault_valid;
  logic              ld_fault_slot;
  logic [47:0]       ld_fault_va;
  logic [5:0]        ld_fault_resume;

  logic              st_start_valid;
  logic              st_start_bank;
  logic              st_start_slot;
  logic [47:0]       st_start_out_va;
  logic [23:0]       st_start_out_stride;
  logic [6:0]        st_start_m_minus1;
  logic              st_start_complete;
  logic              st_bank_release_valid;
  logic              st_bank_release_bank;
  logic              st_idle;
  logic              st_fault_valid;
  logic              st_fault_slot;
  logic [47:0]       st_fault_va;
  logic              first_store_valid;
  logic              first_store_slot;
  logic              st_xrd_valid;
  logic              st_xrd_bank;
  logic [6:0]        st_xrd_row;
  logic              st_xrd_ready;
  logic              st_xrd_idle;

  logic              ld_lk_valid;
  logic              ld_lk_ready;
  logic [35:0]       ld_lk_vpn;
  logic              ld_rs_valid;
  logic              ld_rs_fault;
  logic [27:0]       ld_rs_ppn;
  logic              st_lk_valid;
  logic              st_lk_ready;
  logic [35:0]       st_lk_vpn;
  logic              st_rs_valid;
  logic              st_rs_fault;
  logic [27:0]       st_rs_ppn;
  logic              axi_drain_req;
  logic              axi_drain_done;

  logic              ld_ar_valid;
  logic              ld_ar_ready;
  logic              ld_ar_id;
  logic [39:0]       ld_ar_addr;
  logic              ld_job_valid;
  logic              ld_job_ready;
  logic              ld_job_id;
  logic              ld_job_dest;
  logic [7:0]        ld_job_beats;
  logic [5:0]        ld_job_bytes;
  logic              ld_cut_valid;
  logic              ld_cut_id;
  logic [7:0]        ld_cut_beats;
  logic              ld_cut_keep;
  logic              st_wr_valid;
  logic [39:0]       st_wr_addr;
  logic [255:0]      st_wr_data;
  logic              st_wr_bank;
  logic              st_wr_credit;
  logic              st_b_valid;
  logic              st_b_bank;

  logic              abuf_wr_valid;
  logic              abuf_wr_ready;
  logic              abuf_staged;
  logic [0:0]        abuf_wr_group;
  logic [6:0]        abuf_wr_row;
  logic [255:0]      abuf_wr_data;
  logic              abuf_alloc_valid;
  logic [0:0]        abuf_alloc_group;
  logic [15:0]       abuf_landed;
  logic              abuf_rd_valid;
  logic [1:0]        abuf_rd_macro;
  logic [7:0]        abuf_rd_addr;
  logic [63:0]       abuf_rd_data;
  logic              wbuf_wr_valid;
  logic              wbuf_wr_ready;
  logic              wbuf_staged;
  logic [0:0]        wbuf_wr_slot;
  logic [5:0]        wbuf_wr_beat;
  logic [255:0]      wbuf_wr_data;
  logic              wbuf_alloc_valid;
  logic [0:0]        wbuf_alloc_slot;
  logic [13:0]       wbuf_landed;
  logic              wbuf_rd_valid;
  logic              wbuf_rd_slot;
  logic [7:0]        wbuf_rd_addr;
  logic [63:0]       wbuf_rd_data;

  logic              array_valid;
  logic              array_switch;
  logic [N*8-1:0]    array_act;
  logic              array_bank;
  logic [6:0]        array_row;
  logic              array_first;
  logic              array_last;
  logic              array_end;
  logic [N-1:0]      array_shift_en;
  logic [N*8-1:0]    array_shift_data;
  logic              sum_valid;
  logic              sum_bank;
  logic [6:0]        sum_row;
  logic              sum_first;
  logic              sum_last;
  logic              sum_end;
  logic [N*32-1:0]   sum_data;

  // memory test buses
  logic              bist_sp256_en;
  logic              bist_sp256_ce;
  logic              bist_sp256_we;
  logic [7:0]        bist_sp256_addr;
  logic              bist_sp256_data;
  logic              bist_sp256_bg;
  logic              bist_sp256_cmp;
  logic              bist_sp256_exp;
  logic              bist_sp256_clr;
  logic              bist_sp128_en;
  logic              bist_sp128_ce;
  logic              bist_sp128_we;
  logic [7:0]        bist_sp128_addr;
  logic              bist_sp128_data;
  logic              bist_sp128_bg;
  logic              bist_sp128_cmp;
  logic              bist_sp128_exp;
  logic              bist_sp128_clr;
  logic              bist_rf128_en;
  logic              bist_rf128_ce;
  logic              bist_rf128_we;
  logic [7:0]        bist_rf128_addr;
  logic              bist_rf128_data;
  logic              bist_rf128_bg;
  logic              bist_rf128_cmp;
  logic              bist_rf128_exp;
  logic              bist_rf128_clr;
  logic [3:0]        tlb_bist_fail;
  logic [3:0]        abuf_bist_fail;
  logic [1:0]        wbuf_bist_fail;
  logic [7:0]        acc_bist_fail;
  logic [3:0]        save_bist_fail;
  logic [21:0]       bist_fail;
  logic              mbist_start_req;
  logic              mbist_stop_req;
  logic              mbist_start_ack;
  logic              mbist_done;
  logic              mbist_pass;
  logic [21:0]       mbist_fail;

  assign bist_fail = {save_bist_fail, acc_bist_fail, wbuf_bist_fail, abuf_bist_fail, tlb_bist_fail};

  // registers and crossings
  mxu_csr u_csr (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .rst_ni        (rst_ni),
    .test_en       (test_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .csr_stop      (csr_stop),
    .csr_cmd_valid (csr_cmd_valid),
    .csr_cmd_slot  (csr_cmd_slot),
    .csr_cmd_action(csr_cmd_action),
    .csr_cmd_seq   (csr_cmd_seq),
    .cmd_accept    (cmd_accept),
    .cmd_reject    (cmd_reject),
    .csr_inv_valid (csr_inv_valid),
    .csr_inv_all   (csr_inv_all),
    .csr_inv_vpn   (csr_inv_vpn),
    .tlb_inv_busy  (tlb_inv_busy),
    .slot_full     (slot_full),
    .slot_kind     (slot_kind),
    .slot_resume   (csr_slot_resume),
    .slot_seq      (csr_slot_seq),
    .slot_va       (csr_slot_va),
    .slot_tag      (csr_slot_tag),
    .eng_busy      (eng_busy),
    .eng_stopped   (eng_stopped),
    .tile_done     (tile_done),
    .bus_err       (bus_err),
    .late_fault    (late_fault)
  );

  // test access port
  mxu_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_en        (test_en),
    .mbist_start_req(mbist_start_req),
    .mbist_stop_req (mbist_stop_req),
    .mbist_start_ack(mbist_start_ack),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_fail     (mbist_fail)
  );

  // memory test
  mxu_mbist u_mbist (
    .clk            (clk),
    .rst_ni         (rst_ni),
    .test_en        (test_en),
    .start_req      (mbist_start_req),
    .stop_req       (mbist_stop_req),
    .start_ack      (mbist_start_ack),
    .mbist_active   (mbist_active),
    .done           (mbist_done),
    .pass           (mbist_pass),
    .fail           (mbist_fail),
    .bist_sp256_en  (bist_sp256_en),
    .bist_sp256_ce  (bist_sp256_ce),
    .bist_sp256_we  (bist_sp256_we),
    .bist_sp256_addr(bist_sp256_addr),
    .bist_sp256_data(bist_sp256_data),
    .bist_sp256_bg  (bist_sp256_bg),
    .bist_sp256_cmp (bist_sp256_cmp),
    .bist_sp256_exp (bist_sp256_exp),
    .bist_sp256_clr (bist_sp256_clr),
    .bist_sp128_en  (bist_sp128_en),
    .bist_sp128_ce  (bist_sp128_ce),
    .bist_sp128_we  (bist_sp128_we),
    .bist_sp128_addr(bist_sp128_addr),
    .bist_sp128_data(bist_sp128_data),
    .bist_sp128_bg  (bist_sp128_bg),
    .bist_sp128_cmp (bist_sp128_cmp),
    .bist_sp128_exp (bist_sp128_exp),
    .bist_sp128_clr (bist_sp128_clr),
    .bist_rf128_en  (bist_rf128_en),
    .bist_rf128_ce  (bist_rf128_ce),
    .bist_rf128_we  (bist_rf128_we),
    .bist_rf128_addr(bist_rf128_addr),
    .bist_rf128_data(bist_rf128_data),
    .bist_rf128_bg  (bist_rf128_bg),
    .bist_rf128_cmp (bist_rf128_cmp),
    .bist_rf128_exp (bist_rf128_exp),
    .bist_rf128_clr (bist_rf128_clr),
    .bist_fail      (bist_fail)
  );

  // tile sequencer
  mxu_seq u_seq (
    .clk                   (clk),
    .rst_ni                (rst_ni),
    .rst_gate_n            (rst_ni),
    .test_en               (test_en),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .csr_stop              (csr_stop),
    .mbist_active          (mbist_active),
    .pf_valid              (pf_valid),
    .pf_ready              (pf_ready),
    .pf_act_va             (pf_act_va),
    .pf_act_stride         (pf_act_stride),
    .pf_wgt_va             (pf_wgt_va),
    .pf_out_va             (pf_out_va),
    .pf_out_stride         (pf_out_stride),
    .pf_rows               (pf_rows),
    .pf_k                  (pf_k),
    .kb_valid              (kb_valid),
    .kb_ready              (kb_ready),
    .kb_wslot              (kb_wslot),
    .kb_index              (kb_index),
    .kb_group              (kb_group),
    .kb_sub                (kb_sub),
    .kb_rows               (kb_rows),
    .kb_bank               (kb_bank),
    .kb_first              (kb_first),
    .kb_last               (kb_last),
    .kb_wbeats             (kb_wbeats),
    .kb_issue_done         (kb_issue_done),
    .kb_issue_group        (kb_issue_group),
    .kb_issue_sub          (kb_issue_sub),
    .kb_issue_last         (kb_issue_last),
    .kb_issue_wslot        (kb_issue_wslot),
    .kb_retire             (kb_retire),
    .kb_retire_bank        (kb_retire_bank),
    .kb_retire_last        (kb_retire_last),
    .admit_valid           (admit_valid),
    .admit_slot            (admit_slot),
    .admit_desc            (admit_desc),
    .slot_busy             (slot_busy),
    .slot_reserved         (slot_reserved),
    .slot_desc             (slot_desc),
    .slot_pending_load     (slot_pending_load),
    .slot_resume           (slot_resume),
    .reissue_valid         (reissue_valid),
    .reissue_slot          (reissue_slot),
    .fault_busy            (fault_busy),
    .bank_release_valid    (bank_release_valid),
    .bank_release_bank     (bank_release_bank),
    .restore_done          (restore_done),
    .park_valid            (park_valid),
    .park_slot             (park_slot),
    .park_bank             (park_bank),
    .park_has_bank         (park_has_bank),
    .park_has_data         (park_has_data),
    .done_valid            (done_valid),
    .done_slot             (done_slot),
    .done_bank             (done_bank),
    .restore_valid         (restore_valid),
    .restore_slot          (restore_slot),
    .restore_bank          (restore_bank),
    .inflight_zero         (inflight_zero),
    .ld_req_valid          (ld_req_valid),
    .ld_req_slot           (ld_req_slot),
    .ld_req_start          (ld_req_start),
    .wslot_free            (wslot_free),
    .group_free            (group_free),
    .ld_take_wslot_valid   (ld_take_wslot_valid),
    .ld_take_wslot         (ld_take_wslot),
    .ld_take_group_valid   (ld_take_group_valid),
    .ld_take_group         (ld_take_group),
    .ld_release_wslot_valid(ld_release_wslot_valid),
    .ld_release_wslot      (ld_release_wslot),
    .ld_release_group_valid(ld_release_group_valid),
    .ld_release_group      (ld_release_group),
    .ld_wgt_done_valid     (ld_wgt_done_valid),
    .ld_wgt_done_slot      (ld_wgt_done_slot),
    .ld_wgt_done_wslot     (ld_wgt_done_wslot),
    .ld_wgt_done_kb        (ld_wgt_done_kb),
    .ld_grp_done_valid     (ld_grp_done_valid),
    .ld_grp_done_slot      (ld_grp_done_slot),
    .ld_grp_done_index     (ld_grp_done_index),
    .ld_grp_done_buffer    (ld_grp_done_buffer),
    .wgt_idle              (wgt_idle),
    .act_idle              (act_idle),
    .st_start_valid        (st_start_valid),
    .st_start_bank         (st_start_bank),
    .st_start_slot         (st_start_slot),
    .st_start_out_va       (st_start_out_va),
    .st_start_out_stride   (st_start_out_stride),
    .st_start_m_minus1     (st_start_m_minus1),
    .st_start_complete     (st_start_complete),
    .st_bank_release_valid (st_bank_release_valid),
    .st_bank_release_bank  (st_bank_release_bank),
    .st_idle               (st_idle),
    .eng_busy              (eng_busy),
    .eng_stopped           (eng_stopped)
  );

  // fault controller and save slots
  mxu_fault u_fault (
    .clk               (clk),
    .rst_ni            (rst_ni),
    .test_en           (test_en),
    .admit_valid       (admit_valid),
    .admit_slot        (admit_slot),
    .admit_desc        (admit_desc),
    .slot_busy         (slot_busy),
    .slot_reserved     (slot_reserved),
    .slot_desc         (slot_desc),
    .slot_pending_load (slot_pending_load),
    .ld_fault_valid    (ld_fault_valid),
    .ld_fault_slot     (ld_fault_slot),
    .ld_fault_va       (ld_fault_va),
    .ld_fault_resume   (ld_fault_resume),
    .st_fault_valid    (st_fault_valid),
    .st_fault_slot     (st_fault_slot),
    .st_fault_va       (st_fault_va),
    .first_store_valid (first_store_valid),
    .first_store_slot  (first_store_slot),
    .park_valid        (park_valid),
    .park_slot         (park_slot),
    .park_bank         (park_bank),
    .park_has_bank     (park_has_bank),
    .park_has_data     (park_has_data),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_bank         (done_bank),
    .restore_valid     (restore_valid),
    .restore_slot      (restore_slot),
    .restore_bank      (restore_bank),
    .restore_done      (restore_done),
    .inflight_zero     (inflight_zero),
    .kb_valid          (kb_valid),
    .kb_ready          (kb_ready),
    .kb_bank           (kb_bank),
    .kb_retire         (kb_retire),
    .kb_retire_bank    (kb_retire_bank),
    .fault_busy        (fault_busy),
    .bank_release_valid(bank_release_valid),
    .bank_release_bank (bank_release_bank),
    .reissue_valid     (reissue_valid),
    .reissue_slot      (reissue_slot),
    .st_xrd_valid      (st_xrd_valid),
    .st_xrd_bank       (st_xrd_bank),
    .st_xrd_row        (st_xrd_row),
    .st_xrd_hit        (st_xrd_hit),
    .st_xrd_ready      (st_xrd_ready),
    .st_xrd_idle       (st_xrd_idle),
    .acc_xrd_valid     (acc_xrd_valid),
    .acc_xrd_window    (acc_xrd_window),
    .acc_xrd_bank      (acc_xrd_bank),
    .acc_xrd_row       (acc_xrd_row),
    .acc_xrd_rvalid    (acc_xrd_rvalid),
    .acc_xrd_rdata     (acc_xrd_rdata),
    .acc_xwr_valid     (acc_xwr_valid),
    .acc_xwr_bank      (acc_xwr_bank),
    .acc_xwr_row       (acc_xwr_row),
    .acc_xwr_data      (acc_xwr_data),
    .freeze            (freeze),
    .csr_cmd_valid     (csr_cmd_valid),
    .csr_cmd_slot      (csr_cmd_slot),
    .csr_cmd_action    (csr_cmd_action),
    .csr_cmd_seq       (csr_cmd_seq),
    .cmd_accept        (cmd_accept),
    .cmd_reject        (cmd_reject),
    .slot_full         (slot_full),
    .slot_kind         (slot_kind),
    .slot_resume       (slot_resume),
    .slot_seq          (slot_seq),
    .slot_va           (slot_va),
    .slot_tag          (slot_tag),
    .mbist_active      (mbist_active),
    .bist_en           (bist_sp256_en),
    .bist_ce           (bist_sp256_ce),
    .bist_we           (bist_sp256_we),
    .bist_addr         (bist_sp256_addr),
    .bist_data         (bist_sp256_data),
    .bist_bg           (bist_sp256_bg),
    .bist_cmp          (bist_sp256_cmp),
    .bist_exp          (bist_sp256_exp),
    .bist_clr          (bist_sp256_clr),
    .save_bist_fail    (save_bist_fail)
  );

  // load address generator
  mxu_ld_agu u_ld_agu (
    .clk                   (clk),
    .rst_ni                (rst_ni),
    .test_en               (test_en),
    .ld_req_valid          (ld_req_valid),
    .ld_req_slot           (ld_req_slot),
    .ld_req_start          (ld_req_start),
    .slot_desc             (slot_desc),
    .wslot_free            (wslot_free),
    .group_free            (group_free),
    .ld_take_wslot_valid   (ld_take_wslot_valid),
    .ld_take_wslot         (ld_take_wslot),
    .ld_take_group_valid   (ld_take_group_valid),
    .ld_take_group         (ld_take_group),
    .ld_release_wslot_valid(ld_release_wslot_valid),
    .ld_release_wslot      (ld_release_wslot),
    .ld_release_group_valid(ld_release_group_valid),
    .ld_release_group      (ld_release_group),
    .ld_wgt_done_valid     (ld_wgt_done_valid),
    .ld_wgt_done_slot      (ld_wgt_done_slot),
    .ld_wgt_done_wslot     (ld_wgt_done_wslot),
    .ld_wgt_done_kb        (ld_wgt_done_kb),
    .ld_grp_done_valid     (ld_grp_done_valid),
    .ld_grp_done_slot      (ld_grp_done_slot),
    .ld_grp_done_index     (ld_grp_done_index),
    .ld_grp_done_buffer    (ld_grp_done_buffer),
    .ld_slot_loaded        (ld_slot_loaded),
    .act_idle              (act_idle),
    .wgt_idle              (wgt_idle),
    .abuf_alloc_valid      (abuf_alloc_valid),
    .abuf_alloc_group      (abuf_alloc_group),
    .wbuf_alloc_valid      (wbuf_alloc_valid),
    .wbuf_alloc_slot       (wbuf_alloc_slot),
    .ld_lk_valid           (ld_lk_valid),
    .ld_lk_ready           (ld_lk_ready),
    .ld_lk_vpn             (ld_lk_vpn),
    .ld_rs_valid           (ld_rs_valid),
    .ld_rs_fault           (ld_rs_fault),
    .ld_rs_ppn             (ld_rs_ppn),
    .ld_ar_valid           (ld_ar_valid),
    .ld_ar_ready           (ld_ar_ready),
    .ld_ar_id              (ld_ar_id),
    .ld_ar_addr            (ld_ar_addr),
    .ld_job_valid          (ld_job_valid),
    .ld_job_ready          (ld_job_ready),
    .ld_job_id             (ld_job_id),
    .ld_job_dest           (ld_job_dest),
    .ld_job_beats          (ld_job_beats),
    .ld_job_bytes          (ld_job_bytes),
    .ld_cut_valid          (ld_cut_valid),
    .ld_cut_id             (ld_cut_id),
    .ld_cut_beats          (ld_cut_beats),
    .ld_cut_keep           (ld_cut_keep),
    .ld_fault_valid        (ld_fault_valid),
    .ld_fault_slot         (ld_fault_slot),
    .ld_fault_va           (ld_fault_va),
    .ld_fault_resume       (ld_fault_resume)
  );

  // store address generator
  mxu_st_agu u_st_agu (
    .clk                  (clk),
    .rst_ni               (rst_ni),
    .test_en              (test_en),
    .st_start_valid       (st_start_valid),
    .st_start_bank        (st_start_bank),
    .st_start_slot        (st_start_slot),
    .st_start_out_va      (st_start_out_va),
    .st_start_out_stride  (st_start_out_stride),
    .st_start_m_minus1    (st_start_m_minus1),
    .st_start_complete    (st_start_complete),
    .st_cancel_valid      (bank_release_valid),
    .st_cancel_bank       (bank_release_bank),
    .ld_slot_loaded       (ld_slot_loaded),
    .st_bank_release_valid(st_bank_release_valid),
    .st_bank_release_bank (st_bank_release_bank),
    .st_idle              (st_idle),
    .acc_row_valid        (acc_row_valid),
    .acc_row_bank         (acc_row_bank),
    .acc_row_idx          (acc_row_idx),
    .acc_row_last         (acc_row_last),
    .st_lk_valid          (st_lk_valid),
    .st_lk_ready          (st_lk_ready),
    .st_lk_vpn            (st_lk_vpn),
    .st_rs_valid          (st_rs_valid),
    .st_rs_fault          (st_rs_fault),
    .st_rs_ppn            (st_rs_ppn),
    .st_xrd_valid         (st_xrd_valid),
    .st_xrd_bank          (st_xrd_bank),
    .st_xrd_row           (st_xrd_row),
    .st_xrd_hit           (st_xrd_hit),
    .st_xrd_ready         (st_xrd_ready),
    .st_probe_bank        (st_probe_bank),
    .st_probe_row         (st_probe_row),
    .st_probe_hit         (st_probe_hit),
    .st_xrd_idle          (st_xrd_idle),
    .acc_xrd_rvalid       (acc_xrd_rvalid),
    .acc_xrd_rdata        (acc_xrd_rdata),
    .st_wr_valid          (st_wr_valid),
    .st_wr_addr           (st_wr_addr),
    .st_wr_data           (st_wr_data),
    .st_wr_bank           (st_wr_bank),
    .st_wr_credit         (st_wr_credit),
    .st_b_valid           (st_b_valid),
    .st_b_bank            (st_b_bank),
    .st_fault_valid       (st_fault_valid),
    .st_fault_slot        (st_fault_slot),
    .st_fault_va          (st_fault_va),
    .first_store_valid    (first_store_valid),
    .first_store_slot     (first_store_slot),
    .tile_done            (tile_done),
    .late_fault           (late_fault)
  );

  // axi port
  mxu_axi u_axi (
    .clk           (clk),
    .rst_ni        (rst_ni),
    .rst_gate_n    (rst_ni),
    .test_en       (test_en),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .ld_ar_valid   (ld_ar_valid),
    .ld_ar_ready   (ld_ar_ready),
    .ld_ar_id      (ld_ar_id),
    .ld_ar_addr    (ld_ar_addr),
    .ld_job_valid  (ld_job_valid),
    .ld_job_ready  (ld_job_ready),
    .ld_job_id     (ld_job_id),
    .ld_job_dest   (ld_job_dest),
    .ld_job_beats  (ld_job_beats),
    .ld_job_bytes  (ld_job_bytes),
    .ld_cut_valid  (ld_cut_valid),
    .ld_cut_id     (ld_cut_id),
    .ld_cut_beats  (ld_cut_beats),
    .ld_cut_keep   (ld_cut_keep),
    .abuf_wr_valid (abuf_wr_valid),
    .abuf_wr_ready (abuf_wr_ready),
    .abuf_staged   (abuf_staged),
    .abuf_wr_group (abuf_wr_group),
    .abuf_wr_row   (abuf_wr_row),
    .abuf_wr_data  (abuf_wr_data),
    .wbuf_wr_valid (wbuf_wr_valid),
    .wbuf_wr_ready (wbuf_wr_ready),
    .wbuf_staged   (wbuf_staged),
    .wbuf_wr_slot  (wbuf_wr_slot),
    .wbuf_wr_beat  (wbuf_wr_beat),
    .wbuf_wr_data  (wbuf_wr_data),
    .st_wr_valid   (st_wr_valid),
    .st_wr_addr    (st_wr_addr),
    .st_wr_data    (st_wr_data),
    .st_wr_bank    (st_wr_bank),
    .st_wr_credit  (st_wr_credit),
    .st_b_valid    (st_b_valid),
    .st_b_bank     (st_b_bank),
    .axi_drain_req (axi_drain_req),
    .act_idle      (act_idle),
    .wgt_idle      (wgt_idle),
    .axi_drain_done(axi_drain_done),
    .bus_err       (bus_err)
  );

  // translation
  mxu_tlb u_tlb (
    .clk           (clk),
    .rst_ni        (rst_ni),
    .rst_gate_n    (rst_ni),
    .test_en       (test_en),
    .ld_lk_valid   (ld_lk_valid),
    .ld_lk_ready   (ld_lk_ready),
    .ld_lk_vpn     (ld_lk_vpn),
    .ld_rs_valid   (ld_rs_valid),
    .ld_rs_fault   (ld_rs_fault),
    .ld_rs_ppn     (ld_rs_ppn),
    .st_lk_valid   (st_lk_valid),
    .st_lk_ready   (st_lk_ready),
    .st_lk_vpn     (st_lk_vpn),
    .st_rs_valid   (st_rs_valid),
    .st_rs_fault   (st_rs_fault),
    .st_rs_ppn     (st_rs_ppn),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_act_va     (pf_act_va),
    .pf_act_stride (pf_act_stride),
    .pf_wgt_va     (pf_wgt_va),
    .pf_out_va     (pf_out_va),
    .pf_out_stride (pf_out_stride),
    .pf_rows       (pf_rows),
    .pf_k          (pf_k),
    .inv_valid     (csr_inv_valid),
    .inv_all       (csr_inv_all),
    .inv_vpn       (csr_inv_vpn),
    .inv_busy      (tlb_inv_busy),
    .axi_drain_req (axi_drain_req),
    .axi_drain_done(axi_drain_done),
    .mbist_active  (mbist_active),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (ptw_req_ready),
    .ptw_req_id    (ptw_req_id),
    .ptw_req_vpn   (ptw_req_vpn),
    .ptw_rsp_valid (ptw_rsp_valid),
    .ptw_rsp_id    (ptw_rsp_id),
    .ptw_rsp_vpn   (ptw_rsp_vpn),
    .ptw_rsp_ppn   (ptw_rsp_ppn),
    .ptw_rsp_fault (ptw_rsp_fault),
    .bist_en       (bist_sp128_en),
    .bist_ce       (bist_sp128_ce),
    .bist_we       (bist_sp128_we),
    .bist_addr     (bist_sp128_addr),
    .bist_data     (bist_sp128_data),
    .bist_bg       (bist_sp128_bg),
    .bist_cmp      (bist_sp128_cmp),
    .bist_exp      (bist_sp128_exp),
    .bist_clr      (bist_sp128_clr),
    .bist_fail     (tlb_bist_fail)
  );

  // row and weight feeder
  mxu_feed u_feed (
    .clk             (clk),
    .rst_ni          (rst_ni),
    .test_en         (test_en),
    .freeze          (freeze),
    .kb_valid        (kb_valid),
    .kb_ready        (kb_ready),
    .kb_wslot        (kb_wslot),
    .kb_index        (kb_index),
    .kb_group        (kb_group),
    .kb_sub          (kb_sub),
    .kb_rows         (kb_rows),
    .kb_bank         (kb_bank),
    .kb_first        (kb_first),
    .kb_last         (kb_last),
    .kb_wbeats       (kb_wbeats),
    .kb_issue_done   (kb_issue_done),
    .kb_issue_group  (kb_issue_group),
    .kb_issue_sub    (kb_issue_sub),
    .kb_issue_last   (kb_issue_last),
    .kb_issue_wslot  (kb_issue_wslot),
    .abuf_landed     (abuf_landed),
    .abuf_rd_valid   (abuf_rd_valid),
    .abuf_rd_macro   (abuf_rd_macro),
    .abuf_rd_addr    (abuf_rd_addr),
    .abuf_rd_data    (abuf_rd_data),
    .wbuf_landed     (wbuf_landed),
    .wbuf_rd_valid   (wbuf_rd_valid),
    .wbuf_rd_slot    (wbuf_rd_slot),
    .wbuf_rd_addr    (wbuf_rd_addr),
    .wbuf_rd_data    (wbuf_rd_data),
    .array_valid     (array_valid),
    .array_switch    (array_switch),
    .array_act       (array_act),
    .array_bank      (array_bank),
    .array_row       (array_row),
    .array_first     (array_first),
    .array_last      (array_last),
    .array_end       (array_end),
    .array_shift_en  (array_shift_en),
    .array_shift_data(array_shift_data)
  );

  // activation buffer
  mxu_abuf u_abuf (
    .clk             (clk),
    .rst_ni          (rst_ni),
    .test_en         (test_en),
    .abuf_wr_valid   (abuf_wr_valid),
    .abuf_wr_ready   (abuf_wr_ready),
    .abuf_staged     (abuf_staged),
    .abuf_wr_group   (abuf_wr_group),
    .abuf_wr_row     (abuf_wr_row),
    .abuf_wr_data    (abuf_wr_data),
    .abuf_alloc_valid(abuf_alloc_valid),
    .abuf_alloc_group(abuf_alloc_group),
    .abuf_landed     (abuf_landed),
    .rd_valid        (abuf_rd_valid),
    .rd_macro        (abuf_rd_macro),
    .rd_addr         (abuf_rd_addr),
    .rd_data         (abuf_rd_data),
    .bist_en         (bist_sp256_en),
    .bist_ce         (bist_sp256_ce),
    .bist_we         (bist_sp256_we),
    .bist_addr       (bist_sp256_addr),
    .bist_data       (bist_sp256_data),
    .bist_bg         (bist_sp256_bg),
    .bist_cmp        (bist_sp256_cmp),
    .bist_exp        (bist_sp256_exp),
    .bist_clr        (bist_sp256_clr),
    .bist_fail       (abuf_bist_fail)
  );

  // weight buffer
  mxu_wbuf u_wbuf (
    .clk             (clk),
    .rst_ni          (rst_ni),
    .test_en         (test_en),
    .wbuf_wr_valid   (wbuf_wr_valid),
    .wbuf_wr_ready   (wbuf_wr_ready),
    .wbuf_staged     (wbuf_staged),
    .wbuf_wr_slot    (wbuf_wr_slot),
    .wbuf_wr_beat    (wbuf_wr_beat),
    .wbuf_wr_data    (wbuf_wr_data),
    .wbuf_alloc_valid(wbuf_alloc_valid),
    .wbuf_alloc_slot (wbuf_alloc_slot),
    .wbuf_landed     (wbuf_landed),
    .rd_valid        (wbuf_rd_valid),
    .rd_slot         (wbuf_rd_slot),
    .rd_addr         (wbuf_rd_addr),
    .rd_data         (wbuf_rd_data),
    .bist_en         (bist_sp256_en),
    .bist_ce         (bist_sp256_ce),
    .bist_we         (bist_sp256_we),
    .bist_addr       (bist_sp256_addr),
    .bist_data       (bist_sp256_data),
    .bist_bg         (bist_sp256_bg),
    .bist_cmp        (bist_sp256_cmp),
    .bist_exp        (bist_sp256_exp),
    .bist_clr        (bist_sp256_clr),
    .bist_fail       (wbuf_bist_fail)
  );

  // pe array
  mxu_array u_array (
    .clk       (clk),
    .rst_ni    (rst_ni),
    .test_en   (test_en),
    .freeze    (freeze),
    .in_valid  (array_valid),
    .in_switch (array_switch),
    .in_act    (array_act),
    .in_bank   (array_bank),
    .in_row    (array_row),
    .in_first  (array_first),
    .in_last   (array_last),
    .in_end    (array_end),
    .shift_en  (array_shift_en),
    .shift_data(array_shift_data),
    .out_valid (sum_valid),
    .out_bank  (sum_bank),
    .out_row   (sum_row),
    .out_first (sum_first),
    .out_last  (sum_last),
    .out_end   (sum_end),
    .out_sum   (sum_data)
  );

  // accumulators
  mxu_acc u_acc (
    .clk           (clk),
    .rst_ni        (rst_ni),
    .test_en       (test_en),
    .freeze        (freeze),
    .in_valid      (sum_valid),
    .in_bank       (sum_bank),
    .in_row        (sum_row),
    .in_first      (sum_first),
    .in_last       (sum_last),
    .in_end        (sum_end),
    .in_sum        (sum_data),
    .acc_row_valid (acc_row_valid),
    .acc_row_bank  (acc_row_bank),
    .acc_row_idx   (acc_row_idx),
    .acc_row_last  (acc_row_last),
    .kb_retire     (kb_retire),
    .kb_retire_bank(kb_retire_bank),
    .kb_retire_last(kb_retire_last),
    .acc_probe_bank(st_probe_bank),
    .acc_probe_row (st_probe_row),
    .acc_probe_hit (st_probe_hit),
    .acc_xrd_valid (acc_xrd_valid),
    .acc_xrd_window(acc_xrd_window),
    .acc_xrd_bank  (acc_xrd_bank),
    .acc_xrd_row   (acc_xrd_row),
    .acc_xrd_rvalid(acc_xrd_rvalid),
    .acc_xrd_rdata (acc_xrd_rdata),
    .acc_xwr_valid (acc_xwr_valid),
    .acc_xwr_bank  (acc_xwr_bank),
    .acc_xwr_row   (acc_xwr_row),
    .acc_xwr_data  (acc_xwr_data),
    .bist_en       (bist_rf128_en),
    .bist_ce       (bist_rf128_ce),
    .bist_we       (bist_rf128_we),
    .bist_addr     (bist_rf128_addr),
    .bist_data     (bist_rf128_data),
    .bist_bg       (bist_rf128_bg),
    .bist_cmp      (bist_rf128_cmp),
    .bist_exp      (bist_rf128_exp),
    .bist_clr      (bist_rf128_clr),
    .bist_fail     (acc_bist_fail)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
