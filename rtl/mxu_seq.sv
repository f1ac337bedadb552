module mxu_seq (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         rst_gate_n,
  input  logic         test_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  input  logic         csr_stop,
  input  logic         mbist_active,

  output logic         pf_valid,
  input  logic         pf_ready,
  output logic [47:0]  pf_act_va,
  output logic [23:0]  pf_act_stride,
  output logic [47:0]  pf_wgt_va,
  output logic [47:0]  pf_out_va,
  output logic [23:0]  pf_out_stride,
  output logic [7:0]   pf_rows,
  output logic [8:0]   pf_k,

  output logic         kb_valid,
  input  logic         kb_ready,
  output logic [0:0]   kb_wslot,
  output logic [4:0]   kb_index,
  output logic [0:0]   kb_group,
  output logic [1:0]   kb_sub,
  output logic [7:0]   kb_rows,
  output logic [0:0]   kb_bank,
  output logic         kb_first,
  output logic         kb_last,
  output logic [6:0]   kb_wbeats,
  input  logic         kb_issue_done,
  input  logic [0:0]   kb_issue_group,
  input  logic [1:0]   kb_issue_sub,
  input  logic         kb_issue_last,
  input  logic [0:0]   kb_issue_wslot,
  input  logic         kb_retire,
  input  logic [0:0]   kb_retire_bank,
  input  logic         kb_retire_last,

  output logic         admit_valid,
  output logic         admit_slot,
  output logic [223:0] admit_desc,
  input  logic [1:0]   slot_busy,
  input  logic [1:0]   slot_reserved,
  input  logic [223:0] slot_desc [2],
  input  logic [1:0]   slot_pending_load,
  input  logic [5:0]   slot_resume [2],
  input  logic         reissue_valid,
  input  logic         reissue_slot,
  input  logic         fault_busy,
  input  logic         bank_release_valid,
  input  logic         bank_release_bank,
  input  logic         restore_done,
  output logic         park_valid,
  output logic         park_slot,
  output logic         park_bank,
  output logic         park_has_bank,
  output logic         park_has_data,
  output logic         done_valid,
  output logic         done_slot,
  output logic         done_bank,
  output logic         restore_valid,
  output logic         restore_slot,
  output logic         restore_bank,
  output logic         inflight_zero,

  output logic         ld_req_valid,
  output logic         ld_req_slot,
  output logic [5:0]   ld_req_start,
  output logic [1:0]   wslot_free,
  output logic [1:0]   group_free,
  input  logic         ld_take_wslot_valid,
  input  logic         ld_take_wslot,
  input  logic         ld_take_group_valid,
  input  logic         ld_take_group,
  input  logic         ld_release_wslot_valid,
  input  logic         ld_release_wslot,
  input  logic         ld_release_group_valid,
  input  logic         ld_release_group,
  input  logic         ld_wgt_done_valid,
  input  logic         ld_wgt_done_slot,
  input  logic         ld_wgt_done_wslot,
  input  logic [5:0]   ld_wgt_done_kb,
  input  logic         ld_grp_done_valid,
  input  logic         ld_grp_done_slot,
  input  logic [2:0]   ld_grp_done_index,
  input  logic         ld_grp_done_buffer,
  input  logic         wgt_idle,
  input  logic         act_idle,

  output logic         st_start_valid,
  output logic         st_start_bank,
  output logic         st_start_slot,
  output logic [47:0]  st_start_out_va,
  output logic [23:0]  st_start_out_stride,
  output logic [6:0]   st_start_m_minus1,
  output logic         st_start_complete,
  input  logic         st_bank_release_valid,
  input  logic         st_bank_release_bank,
  input  logic         st_idle,

  output logic         eng_busy,
  output logic         eng_stopped
);

  // descriptor queue
  logic [223:0] queue_desc [2];
  logic [1:0]   queue_valid;
  logic [1:0]   queue_pf_sent;
  logic         queue_head;
  logic         desc_ready_q;
  logic         desc_take;
  logic         queue_tail;
  logic         admit;
  logic         free_slot;
  logic [223:0] head_desc;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic [1:0]   queue_count_held;

  assign desc_ready = desc_ready_q && rst_gate_n;
  assign desc_take = desc_valid && desc_ready;
  assign queue_tail = queue_head ^ queue_valid[queue_head];
  assign head_desc = queue_desc[queue_head];
  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign queue_count_next = queue_count + 2'(desc_take) - 2'(admit);

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic [223:0] queue_desc_q;
    assign queue_desc[e] = queue_desc_q;

    logic entry_en;
    logic entry_clk;

    // the free tail entry loads on every cycle with desc_ready high, so desc_valid reaches no
    // clock-gate enable
    assign entry_en = desc_ready_q && queue_tail == 1'(e);

    mxu_icg u_icg_entry (
      .clk     (clk),
      .en      (entry_en),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_desc_q <= desc_data[223:0];
    end
  end

  // admission
  logic        barrier_clear;
  logic        head_barrier;
  logic [1:0]  order_valid;
  logic        order_slot [2];
  logic [1:0]  bank_busy;

  assign head_barrier = head_desc[208];
  assign barrier_clear = order_valid == 2'b00 && slot_busy == 2'b00 && st_idle && !fault_busy
                         && bank_busy == 2'b00;
  assign free_slot = slot_busy[0];
  assign admit = queue_valid[queue_head] && !csr_stop && !mbist_active && !reissue_valid
                 && slot_busy != 2'b11 && !admit_valid && (!head_barrier || barrier_clear);

  // prefetch selection
  logic       pf_reissue_pend;
  logic       pf_reissue_slot;
  logic       pf_load;
  logic [223:0] pf_desc;
  logic       pf_from_reissue;
  logic       pf_entry;

  always_comb begin
    pf_from_reissue = pf_reissue_pend;
    pf_entry = queue_head;
    if (queue_valid[queue_head] && !queue_pf_sent[queue_head]) begin
      pf_entry = queue_head;
    end else begin
      pf_entry = !queue_head;
    end
    pf_desc = pf_from_reissue ? slot_desc[pf_reissue_slot] : queue_desc[pf_entry];
    pf_load = (!pf_valid || pf_ready)
              && (pf_reissue_pend || (queue_valid[pf_entry] && !queue_pf_sent[pf_entry]));
  end

  // queue control
  logic queue_en;
  logic queue_clk;

  assign queue_count_held = queue_count - 2'(admit);
  assign queue_en = !rst_ni || desc_ready_q || admit || pf_load || pf_valid || reissue_valid
                    || (queue_count_held != 2'd2 && !csr_stop && !mbist_active);

  mxu_icg u_icg_queue (
    .clk     (clk),
    .en      (queue_en),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_ni) begin
      queue_valid <= '0;
      queue_pf_sent <= '0;
      queue_head <= 1'b0;
      desc_ready_q <= 1'b0;
      pf_valid <= 1'b0;
      pf_reissue_pend <= 1'b0;
      pf_reissue_slot <= 1'b0;
    end else begin
      desc_ready_q <= queue_count_next != 2'd2 && !csr_stop && !mbist_active;
      if (admit) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
      if (desc_take) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_pf_sent[queue_tail] <= 1'b0;
      end
      if (pf_ready) begin
        pf_valid <= 1'b0;
      end
      if (pf_load) begin
        pf_valid <= 1'b1;
        if (pf_from_reissue) begin
          pf_reissue_pend <= 1'b0;
        end else begin
          queue_pf_sent[pf_entry] <= 1'b1;
        end
      end
      if (reissue_valid) begin
        pf_reissue_pend <= 1'b1;
        pf_reissue_slot <= reissue_slot;
      end
    end
  end

  logic pf_data_clk;

  mxu_icg u_icg_pf (
    .clk     (clk),
    .en      (pf_load),
    .test_en (test_en),
    .gclk    (pf_data_clk)
  );

  always_ff @(posedge pf_data_clk) begin
    pf_act_va <= {pf_desc[47:5], 5'd0};
    pf_wgt_va <= {pf_desc[95:53], 5'd0};
    pf_out_va <= {pf_desc[143:101], 5'd0};
    pf_act_stride <= {pf_desc[167:149], 5'd0};
    pf_out_stride <= {pf_desc[191:173], 5'd0};
    pf_rows <= 8'(pf_desc[198:192]) + 8'd1;
    pf_k <= 9'(pf_desc[207:200]) + 9'd1;
  end

  // tile contexts, one per save slot
  logic [5:0] ctx_start [2];
  logic [5:0] ctx_next [2];
  logic [1:0] ctx_has_bank;
  logic       ctx_bank [2];
  logic [1:0] ctx_restoring;
  logic [1:0] ctx_wready;
  logic       ctx_wslot [2];
  logic [5:0] ctx_wkb [2];

  // buffer ownership
  logic [1:0] wslot_busy;
  logic [1:0] wslot_release_pend;
  logic [1:0] group_busy;
  logic [1:0] group_release_pend;
  logic [1:0] group_ready;
  logic       group_slot [2];
  logic [2:0] group_index [2];
  logic [1:0] group_arm;
  logic [1:0] group_arm_sub [2];
  logic [5:0] inflight [2];

  assign wslot_free = ~wslot_busy;
  assign group_free = ~group_busy;

  // head tile decode
  logic       head;
  logic [223:0] head_ctx_desc;
  logic [5:0] head_kb_count;
  logic [6:0] head_wbeats;
  logic [4:0] head_next;
  logic [2:0] head_group_index;
  logic       head_group_hit;
  logic       head_group_buffer;
  logic       head_park;
  logic       head_take_bank;
  logic       head_free_bank;
  logic       head_complete;
  logic       head_send;
  logic       head_send_last;
  logic       kb_load;
  logic       step;
  logic [6:0] wbeats_pair;
  logic [6:0] wbeats_needed;

  assign head = order_slot[0];
  assign head_ctx_desc = slot_desc[head];
  assign head_kb_count = 6'(head_ctx_desc[207:203]) + 6'd1;
  assign head_wbeats = 7'(head_ctx_desc[207:202]) + 7'd1;
  assign head_next = ctx_next[head][4:0];
  assign head_group_index = head_next[4:2];
  assign head_free_bank = bank_busy[0];
  assign wbeats_pair = 7'({head_next, 1'b0}) + 7'd2;
  assign wbeats_needed = wbeats_pair > head_wbeats ? head_wbeats : wbeats_pair;

  always_comb begin
    head_group_hit = 1'b0;
    head_group_buffer = 1'b0;
    for (int x = 1; x >= 0; x--) begin
      if (group_ready[x] && group_slot[x] == head && group_index[x] == head_group_index) begin
        head_group_hit = 1'b1;
        head_group_buffer = 1'(x);
      end
    end
  end

  assign kb_load = !kb_valid || kb_ready;
  assign step = order_valid[0] && !fault_busy && !park_valid && !restore_valid && !done_valid
                && !bank_release_valid && !admit_valid;
  assign head_park = step && slot_pending_load[head] && ctx_next[head] == slot_resume[head]
                     && !ctx_restoring[head];
  assign head_take_bank = step && !head_park && !ctx_has_bank[head] && bank_busy != 2'b11;
  assign head_complete = step && !head_park && ctx_has_bank[head] && !ctx_restoring[head]
                         && ctx_start[head] == 6'd32;
  assign head_send = step && !head_park && ctx_has_bank[head] && !ctx_restoring[head]
                     && ctx_start[head] != 6'd32 && ctx_wready[head] && ctx_next[head] < ctx_wkb[head]
                     && head_group_hit && kb_load;
  assign head_send_last = head_send && ctx_next[head] == head_kb_count - 6'd1;

  // order list and contexts
  logic order_pop;
  logic order_push;
  logic push_slot;
  logic [5:0] push_start;
  logic order_en;
  logic order_clk;

  assign order_pop = head_park || head_complete || head_send_last;
  assign order_push = admit || reissue_valid;
  assign push_slot = reissue_valid ? reissue_slot : free_slot;
  assign push_start = reissue_valid ? slot_resume[reissue_slot] : 6'd0;

  assign order_en = !rst_ni || order_pop || order_push || head_take_bank || head_send || head_park
                    || restore_done || ld_wgt_done_valid || ld_grp_done_valid || kb_issue_done
                    || kb_retire || ld_take_wslot_valid || ld_take_group_valid
                    || ld_release_wslot_valid || ld_release_group_valid || bank_release_valid
                    || st_bank_release_valid || (wslot_release_pend != 2'b00 && inflight_zero && wgt_idle)
                    || (group_release_pend != 2'b00 && inflight_zero && act_idle)
                    || admit_valid || ld_req_valid || park_valid || done_valid || restore_valid
                    || st_start_valid || (kb_valid && kb_ready);

  mxu_icg u_icg_order (
    .clk     (clk),
    .en      (order_en),
    .test_en (test_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!rst_ni) begin
      order_valid <= '0;
      order_slot[0] <= 1'b0;
      order_slot[1] <= 1'b0;
      ctx_has_bank <= '0;
      ctx_restoring <= '0;
      ctx_wready <= '0;
      for (int s = 0; s < 2; s++) begin
        ctx_start[s] <= '0;
        ctx_next[s] <= '0;
        ctx_bank[s] <= 1'b0;
        ctx_wslot[s] <= 1'b0;
        ctx_wkb[s] <= '0;
        group_slot[s] <= 1'b0;
        group_index[s] <= '0;
        group_arm_sub[s] <= '0;
        inflight[s] <= '0;
      end
      wslot_busy <= '0;
      wslot_release_pend <= '0;
      group_busy <= '0;
      group_release_pend <= '0;
      group_ready <= '0;
      group_arm <= '0;
      bank_busy <= '0;
      admit_valid <= 1'b0;
      admit_slot <= 1'b0;
      ld_req_valid <= 1'b0;
      ld_req_slot <= 1'b0;
      ld_req_start <= '0;
      park_valid <= 1'b0;
      park_slot <= 1'b0;
      park_bank <= 1'b0;
      park_has_bank <= 1'b0;
      park_has_data <= 1'b0;
      done_valid <= 1'b0;
      done_slot <= 1'b0;
      done_bank <= 1'b0;
      restore_valid <= 1'b0;
      restore_slot <= 1'b0;
      restore_bank <= 1'b0;
      st_start_valid <= 1'b0;
      st_start_bank <= 1'b0;
      st_start_slot <= 1'b0;
      st_start_complete <= 1'b0;
      kb_valid <= 1'b0;
    end else begin
      admit_valid <= admit;
      admit_slot <= free_slot;
      ld_req_valid <= 1'b0;
      park_valid <= head_park;
      done_valid <= head_complete || head_send_last;
      restore_valid <= 1'b0;
      st_start_valid <= head_take_bank;

      // order list
      if (order_pop) begin
        order_valid <= {1'b0, order_valid[1]};
        order_slot[0] <= order_slot[1];
      end
      if (order_push) begin
        if (order_pop) begin
          if (order_valid[1]) begin
            order_valid[1] <= 1'b1;
            order_slot[1] <= push_slot;
          end else begin
            order_valid[0] <= 1'b1;
            order_slot[0] <= push_slot;
          end
        end else if (order_valid[0]) begin
          order_valid[1] <= 1'b1;
          order_slot[1] <= push_slot;
        end else begin
          order_valid[0] <= 1'b1;
          order_slot[0] <= push_slot;
        end
        ctx_start[push_slot] <= push_start;
        ctx_next[push_slot] <= push_start;
        ctx_has_bank[push_slot] <= 1'b0;
        ctx_restoring[push_slot] <= 1'b0;
        ctx_wready[push_slot] <= 1'b0;
        ctx_wkb[push_slot] <= '0;
        if (push_start != 6'd32) begin
          ld_req_valid <= 1'b1;
          ld_req_slot <= push_slot;
          ld_req_start <= push_start;
        end
      end

      // head actions
      if (head_park) begin
        park_slot <= head;
        park_bank <= ctx_bank[head];
        park_has_bank <= ctx_has_bank[head];
        park_has_data <= ctx_has_bank[head] && ctx_next[head] != 6'd0;
        ctx_has_bank[head] <= 1'b0;
        if (ctx_wready[head]) begin
          wslot_release_pend[ctx_wslot[head]] <= 1'b1;
        end
        ctx_wready[head] <= 1'b0;
        // a tile can park inside a loaded group, which must not serve its reissue
        for (int x = 0; x < 2; x++) begin
          if (group_ready[x] && group_slot[x] == head) begin
            group_ready[x] <= 1'b0;
            group_release_pend[x] <= 1'b1;
          end
        end
      end
      if (head_take_bank) begin
        ctx_has_bank[head] <= 1'b1;
        ctx_bank[head] <= head_free_bank;
        bank_busy[head_free_bank] <= 1'b1;
        st_start_bank <= head_free_bank;
        st_start_slot <= head;
        st_start_complete <= ctx_start[head] == 6'd32;
        if (ctx_start[head] != 6'd0) begin
          ctx_restoring[head] <= 1'b1;
          restore_valid <= 1'b1;
          restore_slot <= head;
          restore_bank <= head_free_bank;
        end
      end
      if (restore_done) begin
        ctx_restoring[restore_slot] <= 1'b0;
      end
      if (head_complete || head_send_last) begin
        done_slot <= head;
        done_bank <= ctx_bank[head];
        ctx_has_bank[head] <= 1'b0;
      end
      if (head_send) begin
        ctx_next[head] <= ctx_next[head] + 6'd1;
        if (head_next[1:0] == 2'd3 || head_send_last) begin
          group_arm[head_group_buffer] <= 1'b1;
          group_arm_sub[head_group_buffer] <= head_next[1:0];
          group_ready[head_group_buffer] <= 1'b0;
        end
        if (head_send_last) begin
          ctx_wready[head] <= 1'b0;
        end
      end

      // k-block command
      if (kb_ready) begin
        kb_valid <= 1'b0;
      end
      if (head_send) begin
        kb_valid <= 1'b1;
      end

      // loaded buffers
      if (ld_wgt_done_valid) begin
        ctx_wready[ld_wgt_done_slot] <= 1'b1;
        ctx_wslot[ld_wgt_done_slot] <= ld_wgt_done_wslot;
        ctx_wkb[ld_wgt_done_slot] <= ld_wgt_done_kb;
      end
      if (ld_grp_done_valid) begin
        group_ready[ld_grp_done_buffer] <= 1'b1;
        group_slot[ld_grp_done_buffer] <= ld_grp_done_slot;
        group_index[ld_grp_done_buffer] <= ld_grp_done_index;
      end

      // buffer release
      if (ld_take_wslot_valid) begin
        wslot_busy[ld_take_wslot] <= 1'b1;
      end
      if (ld_release_wslot_valid) begin
        wslot_busy[ld_release_wslot] <= 1'b0;
      end
      if (kb_issue_done && kb_issue_last) begin
        wslot_busy[kb_issue_wslot] <= 1'b0;
      end
      // a parked tile may still have weight beats in flight, so its slot waits for them to land
      for (int y = 0; y < 2; y++) begin
        if (wslot_release_pend[y] && inflight_zero && wgt_idle) begin
          wslot_release_pend[y] <= 1'b0;
          wslot_busy[y] <= 1'b0;
        end
      end
      for (int x = 0; x < 2; x++) begin
        if (group_release_pend[x] && inflight_zero && act_idle) begin
          group_release_pend[x] <= 1'b0;
          group_busy[x] <= 1'b0;
        end
      end
      if (ld_take_group_valid) begin
        group_busy[ld_take_group] <= 1'b1;
      end
      if (ld_release_group_valid) begin
        group_busy[ld_release_group] <= 1'b0;
      end
      if (kb_issue_done && group_arm[kb_issue_group] && group_arm_sub[kb_issue_group] == kb_issue_sub) begin
        group_arm[kb_issue_group] <= 1'b0;
        group_busy[kb_issue_group] <= 1'b0;
      end
      if (bank_release_valid) begin
        bank_busy[bank_release_bank] <= 1'b0;
      end
      if (st_bank_release_valid) begin
        bank_busy[st_bank_release_bank] <= 1'b0;
      end

      // commands in flight per bank
      for (int b = 0; b < 2; b++) begin
        inflight[b] <= inflight[b] + 6'(kb_valid && kb_ready && kb_bank == 1'(b))
                       - 6'(kb_retire && kb_retire_bank == 1'(b));
      end
    end
  end

  assign inflight_zero = inflight[0] == 6'd0 && inflight[1] == 6'd0 && !kb_valid;

  // k-block command fields
  logic kb_clk;

  mxu_icg u_icg_kb (
    .clk     (clk),
    .en      (head_send),
    .test_en (test_en),
    .gclk    (kb_clk)
  );

  always_ff @(posedge kb_clk) begin
    kb_wslot <= ctx_wslot[head];
    kb_index <= head_next;
    kb_group <= head_group_buffer;
    kb_sub <= head_next[1:0];
    kb_rows <= 8'(head_ctx_desc[198:192]) + 8'd1;
    kb_bank <= ctx_bank[head];
    kb_first <= ctx_next[head] == 6'd0;
    kb_last <= ctx_next[head] == head_kb_count - 6'd1;
    kb_wbeats <= wbeats_needed;
  end

  // store context start
  logic st_clk;

  mxu_icg u_icg_st (
    .clk     (clk),
    .en      (head_take_bank),
    .test_en (test_en),
    .gclk    (st_clk)
  );

  always_ff @(posedge st_clk) begin
    st_start_out_va <= {head_ctx_desc[143:101], 5'd0};
    st_start_out_stride <= {head_ctx_desc[191:173], 5'd0};
    st_start_m_minus1 <= head_ctx_desc[198:192];
  end

  logic [223:0] head_desc_q;
  logic         admit_data_clk;

  assign admit_desc = head_desc_q;

  mxu_icg u_icg_admit (
    .clk     (clk),
    .en      (admit),
    .test_en (test_en),
    .gclk    (admit_data_clk)
  );

  always_ff @(posedge admit_data_clk) begin
    head_desc_q <= head_desc;
  end

  // engine status
  logic status_clk;
  logic busy_next;
  logic stopped_next;
  logic [1:0] bank_held;

  // a bank released in this cycle no longer counts, so busy falls a cycle sooner
  assign bank_held = bank_busy & ~(2'(st_bank_release_valid) << st_bank_release_bank)
                     & ~(2'(bank_release_valid) << bank_release_bank);
  assign busy_next = admit || order_valid != 2'b00 || slot_reserved != 2'b00 || !st_idle || fault_busy
                     || bank_held != 2'b00;
  assign stopped_next = csr_stop && !busy_next;

  mxu_icg u_icg_status (
    .clk     (clk),
    .en      (!rst_ni || busy_next != eng_busy || stopped_next != eng_stopped),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_ni) begin
      eng_busy <= 1'b0;
      eng_stopped <= 1'b0;
    end else begin
      eng_busy <= busy_next;
      eng_stopped <= stopped_next;
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (!rst_ni)
    !(kb_retire && inflight[kb_retire_bank] == 6'd0))
    else $error("k-block retired without one in flight");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(order_push && order_valid == 2'b11 && !order_pop))
    else $error("order list overflow");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(head_send && !head_group_hit))
    else $error("k-block sent before its group load issued");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(head_send && slot_pending_load[head] && ctx_next[head] >= slot_resume[head]))
    else $error("k-block sent at or past the resume point of a faulted tile");

endmodule
