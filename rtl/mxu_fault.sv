module mxu_fault #(
  parameter int N = mxu_pkg::N
) (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  input  logic         admit_valid,
  input  logic         admit_slot,
  input  logic [223:0] admit_desc,
  output logic [1:0]   slot_busy,
  output logic [1:0]   slot_reserved,
  output logic [223:0] slot_desc [2],
  output logic [1:0]   slot_pending_load,

  input  logic         ld_fault_valid,
  input  logic         ld_fault_slot,
  input  logic [47:0]  ld_fault_va,
  input  logic [5:0]   ld_fault_resume,
  input  logic         st_fault_valid,
  input  logic         st_fault_slot,
  input  logic [47:0]  st_fault_va,
  input  logic         first_store_valid,
  input  logic         first_store_slot,

  input  logic         park_valid,
  input  logic         park_slot,
  input  logic         park_bank,
  input  logic         park_has_bank,
  input  logic         park_has_data,
  input  logic         done_valid,
  input  logic         done_slot,
  input  logic         done_bank,
  input  logic         restore_valid,
  input  logic         restore_slot,
  input  logic         restore_bank,
  output logic         restore_done,
  input  logic         inflight_zero,
  input  logic         kb_valid,
  input  logic         kb_ready,
  input  logic         kb_bank,
  input  logic         kb_retire,
  input  logic         kb_retire_bank,
  output logic         fault_busy,
  output logic         bank_release_valid,
  output logic         bank_release_bank,
  output logic         reissue_valid,
  output logic         reissue_slot,

  input  logic         st_xrd_valid,
  input  logic         st_xrd_bank,
  input  logic [6:0]   st_xrd_row,
  input  logic         st_xrd_hit,
  output logic         st_xrd_ready,
  input  logic         st_xrd_idle,
  output logic         acc_xrd_valid,
  output logic         acc_xrd_window,
  output logic         acc_xrd_bank,
  output logic [6:0]   acc_xrd_row,
  input  logic         acc_xrd_rvalid,
  input  logic [255:0] acc_xrd_rdata,
  output logic         acc_xwr_valid,
  output logic         acc_xwr_bank,
  output logic [6:0]   acc_xwr_row,
  output logic [255:0] acc_xwr_data,

  output logic [N-1:0] freeze,

  input  logic         csr_cmd_valid,
  input  logic         csr_cmd_slot,
  input  logic [1:0]   csr_cmd_action,
  input  logic [7:0]   csr_cmd_seq,
  output logic         cmd_accept,
  output logic         cmd_reject,
  output logic [1:0]   slot_full,
  output logic [1:0]   slot_kind,
  output logic [5:0]   slot_resume [2],
  output logic [7:0]   slot_seq [2],
  output logic [47:0]  slot_va [2],
  output logic [7:0]   slot_tag [2],

  input  logic         mbist_active,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_bg,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  input  logic         bist_clr,
  output logic [3:0]   save_bist_fail
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] SAVE = 3'd2;
  localparam logic [2:0] SAVE_DRAIN = 3'd3;
  localparam logic [2:0] RESTORE = 3'd4;
  localparam logic [2:0] RESTORE_DRAIN = 3'd5;

  localparam logic [1:0] ACTION_REISSUE = 2'd1;
  localparam logic [1:0] ACTION_ABORT = 2'd2;

  logic [1:0]   slot_state [2];
  logic [47:0]  act_va [2];
  logic [47:0]  wgt_va [2];
  logic [47:0]  out_va [2];
  logic [23:0]  act_stride [2];
  logic [23:0]  out_stride [2];
  logic [6:0]   m_minus1 [2];
  logic [7:0]   k_minus1 [2];
  logic [7:0]   tag [2];
  logic [5:0]   resume [2];
  logic [47:0]  fault_va [2];
  logic [1:0]   kind;
  logic [7:0]   fill_count [2];
  logic [1:0]   pending_load;
  logic [1:0]   pending_store;
  logic [1:0]   computed;
  logic [1:0]   tile_bank;

  logic [2:0]   state;
  logic [2:0]   state_next;
  logic         current_slot;
  logic         current_bank;
  logic [7:0]   issue_row;
  logic [7:0]   done_row;
  logic [6:0]   current_last_row;
  logic         fill_now;
  logic         fill_slot;
  logic         store_trigger;
  logic         store_slot;
  logic         trigger_q;
  logic         store_start;

  // command check
  logic cmd_match;
  logic cmd_take;

  assign cmd_match = slot_state[csr_cmd_slot] == SLOT_FULL
                     && fill_count[csr_cmd_slot] == csr_cmd_seq
                     && (csr_cmd_action == ACTION_REISSUE || csr_cmd_action == ACTION_ABORT);
  assign cmd_take = csr_cmd_valid && cmd_match;

  // store-page save trigger
  always_comb begin
    store_trigger = 1'b0;
    store_slot = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_RESERVED && pending_store[s] && !pending_load[s] && computed[s]) begin
        store_trigger = 1'b1;
        store_slot = 1'(s);
      end
    end
  end

  // a store-page save starts only after its trigger has shown as busy for a cycle, so no sequencer event meets it
  assign store_start = store_trigger && trigger_q;
  assign fault_busy = state != IDLE || trigger_q;

  // save and restore sequence
  logic park_save;
  logic last_issue;
  logic save_last_write;
  logic restore_last_write;
  logic mem_write_q;
  logic mem_read_q;
  logic mem_rvalid_q;
  logic xwr_valid_q;

  assign park_save = park_valid && park_has_data;
  assign last_issue = issue_row[6:0] == current_last_row;
  assign save_last_write = mem_write_q && done_row[6:0] == current_last_row;
  assign restore_last_write = xwr_valid_q && acc_xwr_row == current_last_row;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (park_save) begin
          state_next = WAIT;
        end else if (park_valid) begin
          state_next = IDLE;
        end else if (restore_valid) begin
          state_next = RESTORE;
        end else if (store_start) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (inflight_zero && st_xrd_idle) begin
          state_next = SAVE;
        end
      end
      SAVE: begin
        if (last_issue) begin
          state_next = SAVE_DRAIN;
        end
      end
      SAVE_DRAIN: begin
        if (save_last_write) begin
          state_next = IDLE;
        end
      end
      RESTORE: begin
        if (last_issue) begin
          state_next = RESTORE_DRAIN;
        end
      end
      RESTORE_DRAIN: begin
        if (restore_last_write) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // slot fill event
  always_comb begin
    fill_now = 1'b0;
    fill_slot = current_slot;
    if (state == IDLE && park_valid && !park_has_data) begin
      fill_now = 1'b1;
      fill_slot = park_slot;
    end else if (state == SAVE_DRAIN && save_last_write) begin
      fill_now = 1'b1;
    end
  end

  // control state
  logic control_en;
  logic control_clk;

  assign control_en = !rst_ni || state != IDLE || park_valid || restore_valid || store_trigger || trigger_q
                      || bank_release_valid || restore_done || acc_xrd_valid
                      || st_xrd_valid || acc_xwr_valid || mem_read_q || mem_rvalid_q || mem_write_q
                      || freeze[0];

  mxu_icg u_icg_control (
    .clk     (clk),
    .en      (control_en),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_ni) begin
      state <= IDLE;
      trigger_q <= 1'b0;
      current_slot <= 1'b0;
      current_bank <= 1'b0;
      current_last_row <= '0;
      issue_row <= '0;
      done_row <= '0;
      bank_release_valid <= 1'b0;
      bank_release_bank <= 1'b0;
      restore_done <= 1'b0;
      acc_xrd_valid <= 1'b0;
      acc_xrd_window <= 1'b0;
      acc_xrd_bank <= 1'b0;
      acc_xrd_row <= '0;
      mem_read_q <= 1'b0;
      mem_rvalid_q <= 1'b0;
      xwr_valid_q <= 1'b0;
      acc_xwr_row <= '0;
      freeze <= '0;
    end else begin
      state <= state_next;
      trigger_q <= store_trigger && state_next == IDLE;
      bank_release_valid <= 1'b0;
      restore_done <= 1'b0;

      if (state == IDLE) begin
        issue_row <= '0;
        done_row <= '0;
        if (park_valid) begin
          current_slot <= park_slot;
          current_bank <= park_bank;
          current_last_row <= m_minus1[park_slot];
          if (!park_has_data && park_has_bank) begin
            bank_release_valid <= 1'b1;
            bank_release_bank <= park_bank;
          end
        end else if (restore_valid) begin
          current_slot <= restore_slot;
          current_bank <= restore_bank;
          current_last_row <= m_minus1[restore_slot];
        end else if (store_start) begin
          current_slot <= store_slot;
          current_bank <= tile_bank[store_slot];
          current_last_row <= m_minus1[store_slot];
        end
      end

      // bank reads into the save macros
      acc_xrd_valid <= 1'b0;
      acc_xrd_window <= 1'b0;
      if (state == SAVE) begin
        acc_xrd_valid <= 1'b1;
        acc_xrd_bank <= current_bank;
        acc_xrd_row <= issue_row[6:0];
        issue_row <= issue_row + 8'd1;
      end else if (state == IDLE && st_xrd_valid && st_xrd_ready) begin
        acc_xrd_valid <= 1'b1;
        acc_xrd_window <= st_xrd_hit;
        acc_xrd_bank <= st_xrd_bank;
        acc_xrd_row <= st_xrd_row;
      end
      if (mem_write_q) begin
        done_row <= done_row + 8'd1;
      end
      if (state == SAVE_DRAIN && save_last_write) begin
        bank_release_valid <= 1'b1;
        bank_release_bank <= current_bank;
      end

      // save macro reads into the bank
      mem_read_q <= state == RESTORE;
      mem_rvalid_q <= mem_read_q;
      if (state == RESTORE) begin
        issue_row <= issue_row + 8'd1;
      end
      xwr_valid_q <= mem_rvalid_q;
      if (mem_rvalid_q) begin
        done_row <= done_row + 8'd1;
        acc_xwr_row <= done_row[6:0];
      end
      if (state == RESTORE_DRAIN && restore_last_write) begin
        restore_done <= 1'b1;
      end

      // replicated fault flag
      for (int i = 0; i < N; i++) begin
        freeze[i] <= state_next == SAVE || state_next == SAVE_DRAIN;
      end
    end
  end

  // k-blocks in flight per bank
  // a store read must wait until the bank's last k-block has retired, because the
  // accumulators' read-modify-write holds the bank's only read port until then.
  // rows still held in the accumulators' window of final sums are the exception
  logic [3:0] bank_kb_count [2];
  logic       count_en;
  logic       count_clk;

  assign count_en = !rst_ni || (kb_valid && kb_ready) || kb_retire;

  mxu_icg u_icg_count (
    .clk     (clk),
    .en      (count_en),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank_count
    logic count_up;
    logic count_down;

    assign count_up = kb_valid && kb_ready && kb_bank == 1'(b);
    assign count_down = kb_retire && kb_retire_bank == 1'(b);

    always_ff @(posedge count_clk) begin
      if (!rst_ni)
        bank_kb_count[b] <= '0;
      else if (count_up && !count_down)
        bank_kb_count[b] <= bank_kb_count[b] + 4'd1;
      else if (count_down && !count_up)
        bank_kb_count[b] <= bank_kb_count[b] - 4'd1;
    end
  end

  assign st_xrd_ready = state == IDLE && !trigger_q && (bank_kb_count[st_xrd_bank] == 4'd0 || st_xrd_hit);
  assign acc_xwr_valid = xwr_valid_q;
  assign acc_xwr_bank = current_bank;

  // save macro port
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [255:0] mem_rdata;
  logic [255:0] data_q;
  logic         data_en;
  logic         data_clk;
  logic         write_pend;
  logic [7:0]   read_addr;

  assign write_pend = acc_xrd_rvalid && (state == SAVE || state == SAVE_DRAIN);
  assign read_addr = {current_slot, issue_row[6:0]};
  assign data_en = !rst_ni || write_pend || mem_rvalid_q || mem_write_q || mem_ce || state == RESTORE;

  mxu_icg u_icg_data (
    .clk     (clk),
    .en      (data_en),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_ni) begin
      mem_write_q <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_write_q <= write_pend;
      mem_ce <= write_pend || state == RESTORE;
      mem_we <= write_pend;
      if (write_pend) begin
        mem_addr <= {current_slot, done_row[6:0] + 7'(mem_write_q)};
      end else if (state == RESTORE) begin
        mem_addr <= read_addr;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (write_pend) begin
      data_q <= acc_xrd_rdata;
    end else if (mem_rvalid_q) begin
      data_q <= mem_rdata;
    end
  end

  assign acc_xwr_data = data_q;

  for (genvar i = 0; i < 4; i++) begin : g_mem
    mxu_sram_sp256x64 u_ram (
      .clk       (clk),
      .test_en   (test_en),
      .ce        (mem_ce),
      .we        (mem_we),
      .addr      (mem_addr),
      .wdata     (data_q[64*i +: 64]),
      .rdata     (mem_rdata[64*i +: 64]),
      .bist_en   (bist_en),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_bg   (bist_bg),
      .bist_cmp  (bist_cmp),
      .bist_exp  (bist_exp),
      .bist_clr  (bist_clr),
      .bist_fail (save_bist_fail[i])
    );
  end

  // slot records
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [47:0] act_va_q;
    logic [47:0] wgt_va_q;
    logic [47:0] out_va_q;
    logic [23:0] act_stride_q;
    logic [23:0] out_stride_q;
    logic [6:0] m_minus1_q;
    logic [7:0] k_minus1_q;
    logic [7:0] tag_q;
    logic [1:0] slot_state_q;
    logic [5:0] resume_q;
    logic [47:0] fault_va_q;
    logic kind_q;
    logic [7:0] fill_count_q;
    logic pend_load_q;
    logic pend_store_q;
    logic computed_q;
    logic tile_bank_q;
    assign act_va[s] = act_va_q;
    assign wgt_va[s] = wgt_va_q;
    assign out_va[s] = out_va_q;
    assign act_stride[s] = act_stride_q;
    assign out_stride[s] = out_stride_q;
    assign m_minus1[s] = m_minus1_q;
    assign k_minus1[s] = k_minus1_q;
    assign tag[s] = tag_q;
    assign slot_state[s] = slot_state_q;
    assign resume[s] = resume_q;
    assign fault_va[s] = fault_va_q;
    assign kind[s] = kind_q;
    assign fill_count[s] = fill_count_q;
    assign pending_load[s] = pend_load_q;
    assign pending_store[s] = pend_store_q;
    assign computed[s] = computed_q;
    assign tile_bank[s] = tile_bank_q;

    logic admit;
    logic load_fault;
    logic store_fault;
    logic release_slot;
    logic fill;
    logic command;
    logic mbist_drop;
    logic record_en;
    logic record_clk;
    logic desc_en;
    logic desc_clk;

    assign admit = admit_valid && admit_slot == 1'(s);
    assign load_fault = ld_fault_valid && ld_fault_slot == 1'(s)
                        && slot_state[s] == SLOT_RESERVED && !pending_load[s];
    assign store_fault = st_fault_valid && st_fault_slot == 1'(s)
                         && slot_state[s] == SLOT_RESERVED && !pending_load[s] && !pending_store[s];
    assign release_slot = first_store_valid && first_store_slot == 1'(s)
                          && slot_state[s] == SLOT_RESERVED;
    assign fill = fill_now && fill_slot == 1'(s);
    assign command = cmd_take && csr_cmd_slot == 1'(s);
    assign mbist_drop = mbist_active && slot_state[s] == SLOT_FULL;
    assign record_en = !rst_ni || admit || load_fault || store_fault || release_slot || fill || command
                       || mbist_drop
                       || (done_valid && done_slot == 1'(s))
                       || (park_valid && park_slot == 1'(s));
    assign desc_en = admit;

    mxu_icg u_icg_record (
      .clk     (clk),
      .en      (record_en),
      .test_en (test_en),
      .gclk    (record_clk)
    );

    mxu_icg u_icg_desc (
      .clk     (clk),
      .en      (desc_en),
      .test_en (test_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      act_va_q <= {admit_desc[47:5], 5'd0};
      wgt_va_q <= {admit_desc[95:53], 5'd0};
      out_va_q <= {admit_desc[143:101], 5'd0};
      act_stride_q <= {admit_desc[167:149], 5'd0};
      out_stride_q <= {admit_desc[191:173], 5'd0};
      m_minus1_q <= admit_desc[198:192];
      k_minus1_q <= admit_desc[207:200];
      tag_q <= admit_desc[223:216];
    end

    always_ff @(posedge record_clk) begin
      if (!rst_ni) begin
        slot_state_q <= SLOT_FREE;
        resume_q <= '0;
        fault_va_q <= '0;
        kind_q <= 1'b0;
        fill_count_q <= '0;
        pend_load_q <= 1'b0;
        pend_store_q <= 1'b0;
        computed_q <= 1'b0;
        tile_bank_q <= 1'b0;
      end else begin
        if (admit) begin
          slot_state_q <= SLOT_RESERVED;
          resume_q <= '0;
          kind_q <= 1'b0;
          pend_load_q <= 1'b0;
          pend_store_q <= 1'b0;
          computed_q <= 1'b0;
        end
        if (load_fault) begin
          pend_load_q <= 1'b1;
          resume_q <= ld_fault_resume;
          fault_va_q <= ld_fault_va;
          kind_q <= 1'b0;
        end else if (store_fault) begin
          pend_store_q <= 1'b1;
          resume_q <= 6'd32;
          fault_va_q <= st_fault_va;
          kind_q <= 1'b1;
        end
        if (done_valid && done_slot == 1'(s)) begin
          computed_q <= 1'b1;
          tile_bank_q <= done_bank;
        end
        if (release_slot) begin
          slot_state_q <= SLOT_FREE;
        end
        if (fill) begin
          slot_state_q <= SLOT_FULL;
          fill_count_q <= fill_count_q + 8'd1;
          pend_load_q <= 1'b0;
          pend_store_q <= 1'b0;
          computed_q <= 1'b0;
        end
        if (command) begin
          slot_state_q <= csr_cmd_action == ACTION_REISSUE ? SLOT_RESERVED : SLOT_FREE;
        end
        // the march overwrites the save macros, so a saved tile is lost
        if (mbist_drop) begin
          slot_state_q <= SLOT_FREE;
        end
      end
    end

    assign slot_desc[s] = {tag[s], 7'd0, 1'b0, k_minus1[s], 1'b0, m_minus1[s], out_stride[s],
                           act_stride[s], out_va[s], wgt_va[s], act_va[s]};
    assign slot_busy[s] = slot_state[s] != SLOT_FREE;
    assign slot_reserved[s] = slot_state[s] == SLOT_RESERVED;
    assign slot_pending_load[s] = pending_load[s];
    assign slot_full[s] = slot_state[s] == SLOT_FULL;
    assign slot_kind[s] = kind[s];
    assign slot_resume[s] = resume[s];
    assign slot_seq[s] = fill_count[s];
    assign slot_va[s] = fault_va[s];
    assign slot_tag[s] = tag[s];
  end

  // command response
  logic response_en;
  logic response_clk;

  assign response_en = !rst_ni || csr_cmd_valid || cmd_accept || cmd_reject || reissue_valid;

  mxu_icg u_icg_response (
    .clk     (clk),
    .en      (response_en),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_ni) begin
      cmd_accept <= 1'b0;
      cmd_reject <= 1'b0;
      reissue_valid <= 1'b0;
      reissue_slot <= 1'b0;
    end else begin
      cmd_accept <= cmd_take;
      cmd_reject <= csr_cmd_valid && !cmd_match;
      reissue_valid <= cmd_take && csr_cmd_action == ACTION_REISSUE;
      reissue_slot <= csr_cmd_slot;
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (!rst_ni)
    !(first_store_valid && slot_state[first_store_slot] == SLOT_RESERVED
      && (pending_load[first_store_slot] || pending_store[first_store_slot])))
    else $error("first store of a tile with a pending fault");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(first_store_valid && slot_state[first_store_slot] == SLOT_FULL))
    else $error("store of a tile held in a full save slot");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(admit_valid && slot_state[admit_slot] != SLOT_FREE))
    else $error("admission into a slot that is not free");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !((park_valid || restore_valid) && state != IDLE))
    else $error("fault controller event while busy");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(state == SAVE && !(inflight_zero && st_xrd_idle)))
    else $error("save started with compute or store reads in flight");

  // Each copy of the fault flag is registered with the save state and drives its PE row's clock gates
  // and the accumulator write enable directly, so the array stops at the edge after the flag rises.
  for (genvar i = 0; i < N; i++) begin : g_freeze_check
    assert property (@(posedge clk) disable iff (!rst_ni)
      freeze[i] == (state == SAVE || state == SAVE_DRAIN))
      else $error("fault flag copy %0d out of step with the save state", i);
  end

endmodule
