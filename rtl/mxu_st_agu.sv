module mxu_st_agu (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  input  logic         st_start_valid,
  input  logic         st_start_bank,
  input  logic         st_start_slot,
  input  logic [47:0]  st_start_out_va,
  input  logic [23:0]  st_start_out_stride,
  input  logic [6:0]   st_start_m_minus1,
  input  logic         st_start_complete,
  input  logic         st_cancel_valid,
  input  logic         st_cancel_bank,
  input  logic [1:0]   ld_slot_loaded,
  output logic         st_bank_release_valid,
  output logic         st_bank_release_bank,
  output logic         st_idle,

  input  logic         acc_row_valid,
  input  logic [0:0]   acc_row_bank,
  input  logic [6:0]   acc_row_idx,
  input  logic         acc_row_last,

  output logic         st_lk_valid,
  input  logic         st_lk_ready,
  output logic [35:0]  st_lk_vpn,
  input  logic         st_rs_valid,
  input  logic         st_rs_fault,
  input  logic [27:0]  st_rs_ppn,

  output logic         st_xrd_valid,
  output logic         st_xrd_bank,
  output logic [6:0]   st_xrd_row,
  output logic         st_xrd_hit,
  input  logic         st_xrd_ready,
  output logic         st_probe_bank,
  output logic [6:0]   st_probe_row,
  input  logic         st_probe_hit,
  output logic         st_xrd_idle,
  input  logic         acc_xrd_rvalid,
  input  logic [255:0] acc_xrd_rdata,

  output logic         st_wr_valid,
  output logic [39:0]  st_wr_addr,
  output logic [255:0] st_wr_data,
  output logic         st_wr_bank,
  input  logic         st_wr_credit,
  input  logic         st_b_valid,
  input  logic         st_b_bank,

  output logic         st_fault_valid,
  output logic         st_fault_slot,
  output logic [47:0]  st_fault_va,
  output logic         first_store_valid,
  output logic         first_store_slot,
  output logic         tile_done,
  output logic         late_fault
);

  localparam int TAGS = 8;
  localparam int ROWS = 8;
  localparam int CREDITS = 8;

  // contexts, one per accumulator bank
  logic [1:0]  ctx_active;
  logic        ctx_slot [2];
  logic [47:0] ctx_out_va [2];
  logic [23:0] ctx_stride [2];
  logic [7:0]  ctx_rows [2];
  logic [1:0]  ctx_loaded;
  logic [1:0]  ctx_check_pending;
  logic [1:0]  ctx_check_scanned;
  logic [1:0]  ctx_check_fail;
  logic [3:0]  ctx_check_open [2];
  logic [7:0]  ctx_landed [2];
  logic [7:0]  ctx_issued [2];
  logic [1:0]  ctx_landed_ok;
  logic [1:0]  ctx_has_row;
  logic [1:0]  ctx_go;
  logic [7:0]  ctx_row [2];
  logic [47:0] ctx_va [2];
  logic [3:0]  ctx_queued [2];
  logic [1:0]  ctx_stored;
  logic [7:0]  ctx_open [2];
  logic        older;

  // lookup tags
  logic        tag_store [TAGS];
  logic        tag_ctx [TAGS];
  logic [TAGS-1:0] tag_live;
  logic [42:0] tag_va [TAGS];
  logic [3:0]  tag_wr;
  logic [3:0]  tag_rd;
  logic        tag_full;
  logic        tag_empty;

  assign tag_full = tag_wr == {~tag_rd[3], tag_rd[2:0]};
  assign tag_empty = tag_wr == tag_rd;

  // pre-check scan
  logic        check_busy;
  logic        check_ctx;
  logic [7:0]  check_row;
  logic [47:0] check_va;
  logic        check_need;
  logic [7:0]  check_offset_sum;
  logic        check_page_next;
  logic        check_step;
  logic        check_lookup;
  logic        check_pick;
  logic        check_pick_valid;
  logic        check_begin;

  // a row changes page when the stride is a page or more, or the offset add carries
  assign check_offset_sum = {1'b0, check_va[11:5]} + {1'b0, ctx_stride[check_ctx][11:5]};
  assign check_page_next = ctx_stride[check_ctx][23:12] != 12'd0 || check_offset_sum[7];
  assign check_pick_valid = ctx_check_pending[older] || ctx_check_pending[!older];
  assign check_pick = ctx_check_pending[older] ? older : !older;
  assign check_begin = !check_busy && check_pick_valid;

  // store row queue
  logic        row_ctx [ROWS];
  logic [6:0]  row_index [ROWS];
  logic [6:0]  row_offset [ROWS];
  logic        row_need [ROWS];
  logic [3:0]  row_wr;
  logic [3:0]  row_rd;
  logic        row_full;
  logic        row_empty;

  assign row_full = row_wr == {~row_rd[3], row_rd[2:0]};
  assign row_empty = row_wr == row_rd;

  // store translations
  logic        rsp_fault [ROWS];
  logic [27:0] rsp_ppn [ROWS];
  logic [3:0]  rsp_wr;
  logic [3:0]  rsp_rd;
  logic        rsp_empty;

  assign rsp_empty = rsp_wr == rsp_rd;

  // row enqueue with lookups ahead of the reads
  logic [1:0]  ctx_ready;
  logic        queue_pick;
  logic        queue_any;
  logic [47:0] queue_va;
  logic        queue_need;
  logic        last_valid;
  logic        last_ctx;
  logic [1:0]  ctx_need;
  logic [1:0]  ctx_page_next;
  logic        store_lookup;
  logic        lookup_ctx;
  logic        row_push;

  // the store permission is registered and trails its conditions by a cycle to keep the lookup path short.
  // rows are queued and translated ahead of their final sums, and leave the queue once those have landed
  for (genvar c = 0; c < 2; c++) begin : g_ready
    assign ctx_ready[c] = ctx_active[c] && ctx_go[c] && ctx_has_row[c];
  end

  assign queue_pick = ctx_ready[older] ? older : !older;
  assign queue_any = ctx_ready[older] || ctx_ready[!older];
  assign queue_va = ctx_va[queue_pick];
  assign queue_need = !last_valid || last_ctx != queue_pick || ctx_need[queue_pick];
  // lookups leave through a request register, which keeps the row choice off the translation port
  logic        lk_valid_q;
  logic [35:0] lk_vpn_q;
  logic        lk_free;
  logic        lk_load;

  assign lk_free = !lk_valid_q || st_lk_ready;
  assign store_lookup = queue_any && !row_full && queue_need && !tag_full;
  assign row_push = queue_any && !row_full && (!queue_need || (!tag_full && lk_free));

  assign check_lookup = check_busy && check_need && !store_lookup && !tag_full;
  assign check_step = check_busy && (!check_need || (check_lookup && lk_free));

  assign lk_load = (store_lookup || check_lookup) && lk_free;
  assign lookup_ctx = store_lookup ? queue_pick : check_ctx;
  assign st_lk_valid = lk_valid_q;
  assign st_lk_vpn = lk_vpn_q;

  // row issue
  logic        head_ctx;
  logic        head_need;
  logic        head_ready;
  logic        head_fault;
  logic [27:0] head_ppn;
  logic        ppn_valid;
  logic [27:0] ppn_current;
  logic        drop;
  logic        issue;
  logic        row_pop;
  logic [3:0]  credits;
  logic        credit_ok;
  logic        xrd_valid_q;
  logic        xrd_bank_q;
  logic [6:0]  xrd_row_q;
  logic        xrd_hit_q;
  logic        xrd_fire;
  logic        xrd_free;

  assign head_ctx = row_ctx[row_rd[2:0]];
  assign head_need = row_need[row_rd[2:0]];
  assign head_ready = !row_empty && (!head_need || !rsp_empty);
  assign head_fault = head_need ? rsp_fault[rsp_rd[2:0]] : !ppn_valid;
  assign head_ppn = head_need ? rsp_ppn[rsp_rd[2:0]] : ppn_current;
  assign drop = head_ready && head_fault;
  assign credit_ok = credits != 4'd0 || st_wr_credit;
  assign xrd_fire = xrd_valid_q && st_xrd_ready;
  assign xrd_free = !xrd_valid_q || xrd_fire;
  assign issue = head_ready && !head_fault && ctx_landed_ok[head_ctx] && credit_ok && xrd_free;
  assign row_pop = drop || issue;

  // the window check runs on the queue head and is registered with the read request
  assign st_probe_bank = head_ctx;
  assign st_probe_row = row_index[row_rd[2:0]];
  assign st_xrd_valid = xrd_valid_q;
  assign st_xrd_bank = xrd_bank_q;
  assign st_xrd_row = xrd_row_q;
  assign st_xrd_hit = xrd_hit_q;

  // translation responses
  logic        rs_store;
  logic        rs_ctx;
  logic        rs_live;

  assign rs_store = tag_store[tag_rd[2:0]];
  assign rs_ctx = tag_ctx[tag_rd[2:0]];
  assign rs_live = tag_live[tag_rd[2:0]];

  // store data return
  logic [39:0] addr_queue [CREDITS];
  logic        bank_queue [CREDITS];
  logic [3:0]  addr_wr;
  logic [3:0]  addr_rd;
  logic [3:0]  reads_open;

  assign st_wr_valid = acc_xrd_rvalid && reads_open != 4'd0;
  assign st_wr_addr = addr_queue[addr_rd[2:0]];
  assign st_wr_bank = bank_queue[addr_rd[2:0]];
  assign st_wr_data = acc_xrd_rdata;
  assign st_xrd_idle = reads_open == 4'd0;

  // completion
  logic [1:0] ctx_finish;

  for (genvar c = 0; c < 2; c++) begin : g_finish
    assign ctx_finish[c] = ctx_active[c] && ctx_check_scanned[c] && !ctx_check_fail[c]
                           && ctx_row[c] == ctx_rows[c] && ctx_queued[c] == 4'd0 && ctx_open[c] == 8'd0
                           && (c == 0 || !ctx_finish[0]);
  end

  assign st_idle = ctx_active == 2'b00;

  // sequencing state
  logic seq_en;
  logic seq_clk;

  assign seq_en = !rst_ni || st_start_valid || st_cancel_valid || ctx_active != 2'b00 || check_busy
                  || ctx_check_pending != 2'b00 || !row_empty || reads_open != 4'd0 || xrd_valid_q || st_rs_valid
                  || st_wr_valid || st_wr_credit || st_b_valid || tile_done || late_fault
                  || st_fault_valid || first_store_valid || st_bank_release_valid || !tag_empty || lk_valid_q;

  mxu_icg u_icg_seq (
    .clk     (clk),
    .en      (seq_en),
    .test_en (test_en),
    .gclk    (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (!rst_ni) begin
      ctx_active <= '0;
      ctx_loaded <= '0;
      ctx_check_pending <= '0;
      ctx_check_scanned <= '0;
      ctx_check_fail <= '0;
      ctx_go <= '0;
      ctx_has_row <= '0;
      ctx_landed_ok <= '0;
      xrd_valid_q <= 1'b0;
      xrd_hit_q <= 1'b0;
      ctx_stored <= '0;
      older <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        ctx_check_open[c] <= '0;
        ctx_landed[c] <= '0;
        ctx_issued[c] <= '0;
        ctx_row[c] <= '0;
        ctx_queued[c] <= '0;
        ctx_open[c] <= '0;
      end
      tag_wr <= '0;
      tag_rd <= '0;
      tag_live <= '0;
      lk_valid_q <= 1'b0;
      row_wr <= '0;
      row_rd <= '0;
      rsp_wr <= '0;
      rsp_rd <= '0;
      check_busy <= 1'b0;
      check_ctx <= 1'b0;
      check_row <= '0;
      check_need <= 1'b0;
      last_valid <= 1'b0;
      last_ctx <= 1'b0;
      ctx_need <= '0;
      ppn_valid <= 1'b0;
      ppn_current <= '0;
      credits <= 4'(CREDITS);
      addr_wr <= '0;
      addr_rd <= '0;
      reads_open <= '0;
      st_bank_release_valid <= 1'b0;
      st_bank_release_bank <= 1'b0;
      st_fault_valid <= 1'b0;
      st_fault_slot <= 1'b0;
      st_fault_va <= '0;
      first_store_valid <= 1'b0;
      first_store_slot <= 1'b0;
      tile_done <= 1'b0;
      late_fault <= 1'b0;
    end else begin
      st_bank_release_valid <= 1'b0;
      st_fault_valid <= 1'b0;
      first_store_valid <= 1'b0;
      tile_done <= 1'b0;
      late_fault <= 1'b0;

      // final rows, load completion and store permission
      for (int c = 0; c < 2; c++) begin
        logic [7:0] landed_next;
        logic [7:0] row_next;
        logic       pop;

        if (ctx_active[c] && ld_slot_loaded[ctx_slot[c]]) begin
          ctx_loaded[c] <= 1'b1;
        end
        landed_next = ctx_landed[c] + 8'(acc_row_valid && acc_row_last && acc_row_bank == 1'(c) && ctx_active[c]);
        row_next = ctx_row[c] + 8'(row_push && queue_pick == 1'(c));
        pop = row_pop && head_ctx == 1'(c);
        ctx_landed[c] <= landed_next;
        // the pop arrives late, so it only selects between the two compares
        if (pop) begin
          ctx_issued[c] <= ctx_issued[c] + 8'd1;
          ctx_landed_ok[c] <= landed_next > ctx_issued[c] + 8'd1;
        end else begin
          ctx_landed_ok[c] <= landed_next > ctx_issued[c];
        end
        ctx_has_row[c] <= row_next != ctx_rows[c];
        ctx_go[c] <= ctx_active[c] && ctx_check_scanned[c] && ctx_check_open[c] == 4'd0
                     && !ctx_check_fail[c] && ctx_loaded[c];
      end

      // pre-check scan
      if (check_begin) begin
        check_busy <= 1'b1;
        check_ctx <= check_pick;
        check_row <= '0;
        check_need <= 1'b1;
        ctx_check_pending[check_pick] <= 1'b0;
      end else if (check_busy && (!ctx_active[check_ctx] || ctx_check_fail[check_ctx])) begin
        check_busy <= 1'b0;
        ctx_check_scanned[check_ctx] <= 1'b1;
      end else if (check_step) begin
        check_need <= check_page_next;
        check_row <= check_row + 8'd1;
        if (check_row + 8'd1 == ctx_rows[check_ctx]) begin
          check_busy <= 1'b0;
          ctx_check_scanned[check_ctx] <= 1'b1;
        end
      end
      if (check_lookup && lk_free) begin
        ctx_check_open[check_ctx] <= ctx_check_open[check_ctx] + 4'd1;
      end

      // lookup tags and pre-check results
      if (lk_load) begin
        tag_wr <= tag_wr + 4'd1;
        lk_valid_q <= 1'b1;
      end else if (st_lk_ready) begin
        lk_valid_q <= 1'b0;
      end
      // A cancel kills the lookups of its context still out, so that none of them counts for a
      // later tile in that bank, however late its walk answers. The pre-check runs on for a cycle
      // after a cancel, so a lookup is live only if its context is still active.
      for (int e = 0; e < TAGS; e++) begin
        if (lk_load && tag_wr[2:0] == 3'(e)) begin
          tag_live[e] <= ctx_active[lookup_ctx] && !(st_cancel_valid && st_cancel_bank == lookup_ctx);
        end else if (st_cancel_valid && st_cancel_bank == tag_ctx[e]) begin
          tag_live[e] <= 1'b0;
        end
      end
      if (st_rs_valid) begin
        tag_rd <= tag_rd + 4'd1;
        if (rs_store) begin
          rsp_wr <= rsp_wr + 4'd1;
        end else if (rs_live) begin
          ctx_check_open[rs_ctx] <= ctx_check_open[rs_ctx] - 4'd1
                                    + 4'(check_lookup && lk_free && check_ctx == rs_ctx);
          if (st_rs_fault && !ctx_check_fail[rs_ctx]) begin
            ctx_check_fail[rs_ctx] <= 1'b1;
            st_fault_valid <= 1'b1;
            st_fault_slot <= ctx_slot[rs_ctx];
            st_fault_va <= {tag_va[tag_rd[2:0]], 5'd0};
          end
        end
      end

      // row enqueue
      if (row_push) begin
        row_wr <= row_wr + 4'd1;
        ctx_row[queue_pick] <= ctx_row[queue_pick] + 8'd1;
        ctx_need[queue_pick] <= ctx_page_next[queue_pick];
        last_valid <= 1'b1;
        last_ctx <= queue_pick;
      end

      // row issue
      if (row_pop) begin
        row_rd <= row_rd + 4'd1;
        if (head_need) begin
          rsp_rd <= rsp_rd + 4'd1;
          ppn_valid <= !rsp_fault[rsp_rd[2:0]];
          ppn_current <= rsp_ppn[rsp_rd[2:0]];
        end
      end
      if (drop) begin
        late_fault <= 1'b1;
      end
      if (issue) begin
        addr_wr <= addr_wr + 4'd1;
      end
      if (xrd_fire && !ctx_stored[xrd_bank_q]) begin
        ctx_stored[xrd_bank_q] <= 1'b1;
        first_store_valid <= 1'b1;
        first_store_slot <= ctx_slot[xrd_bank_q];
      end
      if (issue) begin
        xrd_valid_q <= 1'b1;
      end else if (xrd_fire) begin
        xrd_valid_q <= 1'b0;
      end
      // a read held for more than a cycle drops its hit and waits for the bank's last k-block
      xrd_hit_q <= issue && st_probe_hit;
      for (int c = 0; c < 2; c++) begin
        ctx_queued[c] <= ctx_queued[c] + 4'(row_push && queue_pick == 1'(c)) - 4'(row_pop && head_ctx == 1'(c));
        ctx_open[c] <= ctx_open[c] + 8'(issue && head_ctx == 1'(c)) - 8'(st_b_valid && st_b_bank == 1'(c));
      end
      credits <= credits - 4'(issue) + 4'(st_wr_credit);
      reads_open <= reads_open + 4'(xrd_fire) - 4'(st_wr_valid);
      if (st_wr_valid) begin
        addr_rd <= addr_rd + 4'd1;
      end

      // context start, cancel and finish
      for (int c = 0; c < 2; c++) begin
        if (ctx_finish[c]) begin
          ctx_active[c] <= 1'b0;
          tile_done <= 1'b1;
          st_bank_release_valid <= 1'b1;
          st_bank_release_bank <= 1'(c);
          if (ctx_active[1 - c]) begin
            older <= 1'(1 - c);
          end
        end
        if (st_cancel_valid && st_cancel_bank == 1'(c)) begin
          ctx_active[c] <= 1'b0;
          ctx_check_pending[c] <= 1'b0;
          if (ctx_active[1 - c]) begin
            older <= 1'(1 - c);
          end
        end
        if (st_start_valid && st_start_bank == 1'(c)) begin
          ctx_active[c] <= 1'b1;
          ctx_loaded[c] <= st_start_complete;
          ctx_check_pending[c] <= 1'b1;
          ctx_check_scanned[c] <= 1'b0;
          ctx_check_fail[c] <= 1'b0;
          ctx_check_open[c] <= '0;
          ctx_landed[c] <= st_start_complete ? 8'(st_start_m_minus1) + 8'd1 : 8'd0;
          ctx_issued[c] <= '0;
          ctx_landed_ok[c] <= st_start_complete;
          ctx_has_row[c] <= 1'b1;
          ctx_go[c] <= 1'b0;
          ctx_row[c] <= '0;
          ctx_need[c] <= 1'b1;
          ctx_stored[c] <= 1'b0;
          if (!ctx_active[1 - c]) begin
            older <= 1'(c);
          end
          last_valid <= 1'b0;
        end
      end
    end
  end

  // context fields
  for (genvar c = 0; c < 2; c++) begin : g_ctx
    logic        ctx_slot_q;
    logic [47:0] ctx_out_va_q;
    logic [23:0] ctx_stride_q;
    logic [7:0]  ctx_rows_q;
    logic [47:0] ctx_va_q;
    logic        field_clk;
    logic        va_clk;
    logic        start;
    logic [7:0]  offset_sum;

    assign ctx_slot[c] = ctx_slot_q;
    assign ctx_out_va[c] = ctx_out_va_q;
    assign ctx_stride[c] = ctx_stride_q;
    assign ctx_rows[c] = ctx_rows_q;
    assign ctx_va[c] = ctx_va_q;
    assign start = st_start_valid && st_start_bank == 1'(c);
    assign offset_sum = {1'b0, ctx_va_q[11:5]} + {1'b0, ctx_stride_q[11:5]};
    assign ctx_page_next[c] = ctx_stride_q[23:12] != 12'd0 || offset_sum[7];

    mxu_icg u_icg_field (
      .clk     (clk),
      .en      (start),
      .test_en (test_en),
      .gclk    (field_clk)
    );

    always_ff @(posedge field_clk) begin
      ctx_slot_q <= st_start_slot;
      ctx_out_va_q <= st_start_out_va;
      ctx_stride_q <= st_start_out_stride;
      ctx_rows_q <= 8'(st_start_m_minus1) + 8'd1;
    end

    mxu_icg u_icg_va (
      .clk     (clk),
      .en      (start || (row_push && queue_pick == 1'(c))),
      .test_en (test_en),
      .gclk    (va_clk)
    );

    always_ff @(posedge va_clk) begin
      if (start) begin
        ctx_va_q <= st_start_out_va;
      end else begin
        ctx_va_q <= ctx_va_q + {24'd0, ctx_stride_q};
      end
    end
  end

  // read request
  logic xrd_clk;

  mxu_icg u_icg_xrd (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (xrd_clk)
  );

  always_ff @(posedge xrd_clk) begin
    xrd_bank_q <= head_ctx;
    xrd_row_q <= row_index[row_rd[2:0]];
  end

  // lookup request
  logic lk_clk;

  mxu_icg u_icg_lookup (
    .clk     (clk),
    .en      (lk_load),
    .test_en (test_en),
    .gclk    (lk_clk)
  );

  always_ff @(posedge lk_clk) begin
    lk_vpn_q <= store_lookup ? queue_va[47:12] : check_va[47:12];
  end

  // scan address
  logic scan_clk;

  mxu_icg u_icg_scan (
    .clk     (clk),
    .en      (check_begin || check_step),
    .test_en (test_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (check_begin) begin
      check_va <= ctx_out_va[check_pick];
    end else begin
      check_va <= check_va + {24'd0, ctx_stride[check_ctx]};
    end
  end

  // tag, row and translation storage
  for (genvar e = 0; e < TAGS; e++) begin : g_tag
    logic        tag_store_q;
    logic        tag_ctx_q;
    logic [42:0] tag_va_q;
    logic        tag_clk;

    assign tag_store[e] = tag_store_q;
    assign tag_ctx[e] = tag_ctx_q;
    assign tag_va[e] = tag_va_q;

    mxu_icg u_icg_tag (
      .clk     (clk),
      .en      (lk_load && tag_wr[2:0] == 3'(e)),
      .test_en (test_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_store_q <= store_lookup;
      tag_ctx_q <= lookup_ctx;
      tag_va_q <= store_lookup ? queue_va[47:5] : check_va[47:5];
    end
  end

  for (genvar e = 0; e < ROWS; e++) begin : g_row
    logic        row_ctx_q;
    logic [6:0]  row_index_q;
    logic [6:0]  row_offset_q;
    logic        row_need_q;
    logic        rsp_fault_q;
    logic [27:0] rsp_ppn_q;
    logic        row_clk;
    logic        rsp_clk;

    assign row_ctx[e] = row_ctx_q;
    assign row_index[e] = row_index_q;
    assign row_offset[e] = row_offset_q;
    assign row_need[e] = row_need_q;
    assign rsp_fault[e] = rsp_fault_q;
    assign rsp_ppn[e] = rsp_ppn_q;

    mxu_icg u_icg_row (
      .clk     (clk),
      .en      (row_push && row_wr[2:0] == 3'(e)),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_ctx_q <= queue_pick;
      row_index_q <= ctx_row[queue_pick][6:0];
      row_offset_q <= queue_va[11:5];
      row_need_q <= queue_need;
    end

    mxu_icg u_icg_rsp (
      .clk     (clk),
      .en      (st_rs_valid && rs_store && rsp_wr[2:0] == 3'(e)),
      .test_en (test_en),
      .gclk    (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      rsp_fault_q <= st_rs_fault;
      rsp_ppn_q <= st_rs_ppn;
    end
  end

  for (genvar e = 0; e < CREDITS; e++) begin : g_addr
    logic [39:0] addr_queue_q;
    logic        bank_queue_q;
    logic        addr_clk;

    assign addr_queue[e] = addr_queue_q;
    assign bank_queue[e] = bank_queue_q;

    mxu_icg u_icg_addr (
      .clk     (clk),
      .en      (issue && addr_wr[2:0] == 3'(e)),
      .test_en (test_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_queue_q <= {head_ppn, row_offset[row_rd[2:0]], 5'd0};
      bank_queue_q <= head_ctx;
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (!rst_ni)
    !(issue && !(ctx_check_scanned[head_ctx] && ctx_check_open[head_ctx] == 4'd0
                 && !ctx_check_fail[head_ctx] && ctx_loaded[head_ctx])))
    else $error("store issued before the tile's pages all translated");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(st_cancel_valid && ctx_active[st_cancel_bank] && (ctx_stored[st_cancel_bank]
                                                        || ctx_queued[st_cancel_bank] != 4'd0)))
    else $error("cancel of a tile that has stored");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(st_start_valid && ctx_active[st_start_bank]))
    else $error("store context started twice");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(st_wr_valid && addr_wr == addr_rd))
    else $error("store data without an address");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(head_need && row_pop && rsp_empty))
    else $error("store row left before its translation returned");

endmodule
