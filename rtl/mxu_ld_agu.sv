module mxu_ld_agu (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  input  logic         ld_req_valid,
  input  logic         ld_req_slot,
  input  logic [5:0]   ld_req_start,
  input  logic [223:0] slot_desc [2],
  input  logic [1:0]   wslot_free,
  input  logic [1:0]   group_free,
  output logic         ld_take_wslot_valid,
  output logic         ld_take_wslot,
  output logic         ld_take_group_valid,
  output logic         ld_take_group,
  output logic         ld_release_wslot_valid,
  output logic         ld_release_wslot,
  output logic         ld_release_group_valid,
  output logic         ld_release_group,
  output logic         ld_wgt_done_valid,
  output logic         ld_wgt_done_slot,
  output logic         ld_wgt_done_wslot,
  output logic [5:0]   ld_wgt_done_kb,
  output logic         ld_grp_done_valid,
  output logic         ld_grp_done_slot,
  output logic [2:0]   ld_grp_done_index,
  output logic         ld_grp_done_buffer,
  output logic [1:0]   ld_slot_loaded,
  input  logic         act_idle,
  input  logic         wgt_idle,

  output logic         abuf_alloc_valid,
  output logic [0:0]   abuf_alloc_group,
  output logic         wbuf_alloc_valid,
  output logic [0:0]   wbuf_alloc_slot,

  output logic         ld_lk_valid,
  input  logic         ld_lk_ready,
  output logic [35:0]  ld_lk_vpn,
  input  logic         ld_rs_valid,
  input  logic         ld_rs_fault,
  input  logic [27:0]  ld_rs_ppn,

  output logic         ld_ar_valid,
  input  logic         ld_ar_ready,
  output logic         ld_ar_id,
  output logic [39:0]  ld_ar_addr,
  output logic         ld_job_valid,
  input  logic         ld_job_ready,
  output logic         ld_job_id,
  output logic         ld_job_dest,
  output logic [7:0]   ld_job_beats,
  output logic [5:0]   ld_job_bytes,
  output logic         ld_cut_valid,
  output logic         ld_cut_id,
  output logic [7:0]   ld_cut_beats,
  output logic         ld_cut_keep,

  output logic         ld_fault_valid,
  output logic         ld_fault_slot,
  output logic [47:0]  ld_fault_va,
  output logic [5:0]   ld_fault_resume
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WGT_WAIT = 3'd1;
  localparam logic [2:0] GRP_WAIT = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] WGT_REST = 3'd4;

  localparam int BEATS = 8;

  // request queue
  logic [1:0] req_valid;
  logic       req_slot [2];
  logic [5:0] req_start [2];
  logic       req_head;
  logic       req_pop;

  // tile being loaded
  logic [2:0]  state;
  logic        tile_slot;
  logic [5:0]  tile_start;
  logic [47:0] tile_act_va;
  logic [23:0] tile_act_stride;
  logic [47:0] tile_wgt_va;
  logic [6:0]  tile_m_minus1;
  logic [7:0]  tile_k_minus1;
  logic [2:0]  tile_group;
  logic        job_weights;
  logic        job_dest;
  logic        job_faulted;
  logic [7:0]  job_issued;
  logic        tile_groups_done;
  logic        wgt_rest_pending;
  logic        wgt_rest_active;
  logic [6:0]  wgt_first_beats;

  logic [223:0] req_desc;
  logic [2:0]   group_last;
  logic         wslot_pick;
  logic         group_pick;
  logic         wgt_start;
  logic         grp_start;
  logic         job_end;
  logic [8:0]   group_bytes_left;
  logic [5:0]   group_bytes;
  logic [6:0]   wgt_beats;
  logic [6:0]   wgt_start_pair;
  logic [6:0]   wgt_first;
  logic         wgt_rest_start;
  logic [5:0]   wgt_issued_kb;
  logic [5:0]   act_issued_kb;
  logic [5:0]   group_resume;

  assign req_desc = slot_desc[req_slot[req_head]];
  assign group_last = tile_k_minus1[7:5];
  assign wslot_pick = wslot_free[0] ? 1'b0 : 1'b1;
  assign group_pick = group_free[0] ? 1'b0 : 1'b1;
  assign wgt_start = state == WGT_WAIT && wslot_free != 2'b00 && ld_job_ready;
  assign grp_start = state == GRP_WAIT && group_free != 2'b00 && ld_job_ready;
  assign group_bytes_left = {1'b0, tile_k_minus1} + 9'd1 - {1'b0, tile_group, 5'd0};
  assign group_bytes = group_bytes_left > 9'd32 ? 6'd32 : group_bytes_left[5:0];

  // weights of the first k-block go ahead of the first group, the rest follow it
  assign wgt_beats = 7'(tile_k_minus1[7:2]) + 7'd1;
  assign wgt_start_pair = {tile_start, 1'b0} + 7'd2;
  assign wgt_first = wgt_start_pair < wgt_beats ? wgt_start_pair : wgt_beats;
  assign wgt_rest_start = state == WGT_REST;
  assign wgt_issued_kb = job_issued[6:1];
  assign act_issued_kb = tile_groups_done ? 6'd32 : {1'b0, tile_group, 2'b00};
  assign group_resume = tile_group == tile_start[4:2] ? tile_start : {1'b0, tile_group, 2'b00};

  // beat generator
  logic        addr_active;
  logic [47:0] addr_va;
  logic [23:0] addr_stride;
  logic [7:0]  addr_left;
  logic        addr_need_lookup;
  logic [7:0]  addr_offset_sum;
  logic        addr_page_next;
  logic        addr_push;

  // beat queue
  logic [42:0] beat_va [BEATS];
  logic [BEATS-1:0] beat_lookup;
  logic [BEATS-1:0] beat_last;
  logic [3:0]  beat_wr;
  logic [3:0]  beat_rd;
  logic        beat_empty;
  logic        beat_full;
  logic        beat_pop;

  // translation responses
  logic        rsp_fault [BEATS];
  logic [27:0] rsp_ppn [BEATS];
  logic [3:0]  rsp_wr;
  logic [3:0]  rsp_rd;
  logic        rsp_empty;

  // request issue
  logic        head_lookup;
  logic        head_ready;
  logic        head_fault;
  logic [27:0] head_ppn;
  logic [27:0] ppn_current;
  logic        issue;
  logic        fault_now;
  logic        flush_pop;

  assign beat_empty = beat_wr == beat_rd;
  assign beat_full = beat_wr == {~beat_rd[3], beat_rd[2:0]};
  assign rsp_empty = rsp_wr == rsp_rd;

  // the next beat changes page when the stride is a page or more, or the offset add carries
  assign addr_offset_sum = {1'b0, addr_va[11:5]} + {1'b0, addr_stride[11:5]};
  assign addr_page_next = addr_stride[23:12] != 12'd0 || addr_offset_sum[7];
  assign addr_push = addr_active && !job_faulted && !beat_full && (!addr_need_lookup || ld_lk_ready)
                    && !fault_now;
  assign ld_lk_valid = addr_active && !job_faulted && !beat_full && addr_need_lookup && !fault_now;
  assign ld_lk_vpn = addr_va[47:12];

  assign head_lookup = beat_lookup[beat_rd[2:0]];
  assign head_ready = !beat_empty && (!head_lookup || !rsp_empty);
  assign head_fault = head_lookup && rsp_fault[rsp_rd[2:0]];
  assign head_ppn = head_lookup ? rsp_ppn[rsp_rd[2:0]] : ppn_current;
  assign fault_now = head_ready && head_fault && !job_faulted;
  assign issue = head_ready && !head_fault && !job_faulted && ld_ar_ready;
  assign flush_pop = head_ready && job_faulted;
  assign beat_pop = issue || fault_now || flush_pop;

  assign ld_ar_valid = head_ready && !head_fault && !job_faulted;
  assign ld_ar_id = job_weights;
  assign ld_ar_addr = {head_ppn, beat_va[beat_rd[2:0]][6:0], 5'd0};

  // a faulted job ends once its issued beats have returned and been written, so that no late beat lands
  // in a reused buffer or counts for its next job
  assign job_end = state == RUN
                   && ((issue && beat_last[beat_rd[2:0]])
                       || (job_faulted && !addr_active && beat_empty && (job_weights ? wgt_idle : act_idle)));
  assign req_pop = state == IDLE && req_valid[req_head];

  // job sequence
  logic job_en;
  logic job_clk;

  assign job_en = !rst_ni || ld_req_valid || state != IDLE || req_valid[req_head] || ld_take_wslot_valid
                  || ld_take_group_valid || ld_release_wslot_valid || ld_release_group_valid
                  || ld_wgt_done_valid || ld_grp_done_valid || abuf_alloc_valid || wbuf_alloc_valid
                  || ld_job_valid || ld_cut_valid || ld_fault_valid;

  mxu_icg u_icg_job (
    .clk     (clk),
    .en      (job_en),
    .test_en (test_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!rst_ni) begin
      req_valid <= '0;
      req_head <= 1'b0;
      req_slot[0] <= 1'b0;
      req_slot[1] <= 1'b0;
      req_start[0] <= '0;
      req_start[1] <= '0;
      state <= IDLE;
      tile_slot <= 1'b0;
      tile_start <= '0;
      tile_group <= '0;
      tile_groups_done <= 1'b0;
      wgt_rest_pending <= 1'b0;
      wgt_rest_active <= 1'b0;
      wgt_first_beats <= '0;
      job_weights <= 1'b0;
      job_dest <= 1'b0;
      job_faulted <= 1'b0;
      job_issued <= '0;
      ld_slot_loaded <= '0;
      ld_take_wslot_valid <= 1'b0;
      ld_take_wslot <= 1'b0;
      ld_take_group_valid <= 1'b0;
      ld_take_group <= 1'b0;
      ld_release_wslot_valid <= 1'b0;
      ld_release_wslot <= 1'b0;
      ld_release_group_valid <= 1'b0;
      ld_release_group <= 1'b0;
      ld_wgt_done_valid <= 1'b0;
      ld_wgt_done_slot <= 1'b0;
      ld_wgt_done_wslot <= 1'b0;
      ld_wgt_done_kb <= '0;
      ld_grp_done_valid <= 1'b0;
      ld_grp_done_slot <= 1'b0;
      ld_grp_done_index <= '0;
      ld_grp_done_buffer <= 1'b0;
      abuf_alloc_valid <= 1'b0;
      abuf_alloc_group <= '0;
      wbuf_alloc_valid <= 1'b0;
      wbuf_alloc_slot <= '0;
      ld_job_valid <= 1'b0;
      ld_job_id <= 1'b0;
      ld_job_dest <= 1'b0;
      ld_job_beats <= '0;
      ld_job_bytes <= '0;
      ld_cut_valid <= 1'b0;
      ld_cut_id <= 1'b0;
      ld_cut_beats <= '0;
      ld_cut_keep <= 1'b0;
      ld_fault_valid <= 1'b0;
      ld_fault_slot <= 1'b0;
      ld_fault_va <= '0;
      ld_fault_resume <= '0;
    end else begin
      ld_take_wslot_valid <= 1'b0;
      ld_take_group_valid <= 1'b0;
      ld_release_wslot_valid <= 1'b0;
      ld_release_group_valid <= 1'b0;
      ld_wgt_done_valid <= 1'b0;
      ld_grp_done_valid <= 1'b0;
      abuf_alloc_valid <= 1'b0;
      wbuf_alloc_valid <= 1'b0;
      ld_job_valid <= 1'b0;
      ld_cut_valid <= 1'b0;
      ld_fault_valid <= 1'b0;

      // request queue
      if (req_pop) begin
        req_valid[req_head] <= 1'b0;
        req_head <= !req_head;
      end
      // a slot's flag drops as its new tile is queued, since the store context of that tile can
      // start while this unit still works on an earlier request
      if (ld_req_valid) begin
        req_valid[req_head ^ req_valid[req_head]] <= 1'b1;
        req_slot[req_head ^ req_valid[req_head]] <= ld_req_slot;
        req_start[req_head ^ req_valid[req_head]] <= ld_req_start;
        ld_slot_loaded[ld_req_slot] <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (req_pop) begin
            state <= WGT_WAIT;
            tile_slot <= req_slot[req_head];
            tile_start <= req_start[req_head];
            tile_group <= req_start[req_head][4:2];
            tile_groups_done <= 1'b0;
          end
        end
        WGT_WAIT: begin
          if (wgt_start) begin
            state <= RUN;
            job_weights <= 1'b1;
            job_dest <= wslot_pick;
            job_faulted <= 1'b0;
            job_issued <= '0;
            wgt_first_beats <= wgt_first;
            wgt_rest_pending <= wgt_first != wgt_beats;
            wgt_rest_active <= 1'b0;
            ld_take_wslot_valid <= 1'b1;
            ld_take_wslot <= wslot_pick;
            wbuf_alloc_valid <= 1'b1;
            wbuf_alloc_slot <= wslot_pick;
            ld_job_valid <= 1'b1;
            ld_job_id <= 1'b1;
            ld_job_dest <= wslot_pick;
            ld_job_beats <= 8'(tile_k_minus1[7:2]) + 8'd1;
            ld_job_bytes <= 6'd32;
          end
        end
        GRP_WAIT: begin
          if (grp_start) begin
            state <= RUN;
            job_weights <= 1'b0;
            job_dest <= group_pick;
            job_faulted <= 1'b0;
            job_issued <= '0;
            ld_take_group_valid <= 1'b1;
            ld_take_group <= group_pick;
            abuf_alloc_valid <= 1'b1;
            abuf_alloc_group <= group_pick;
            ld_job_valid <= 1'b1;
            ld_job_id <= 1'b0;
            ld_job_dest <= group_pick;
            ld_job_beats <= 8'(tile_m_minus1) + 8'd1;
            ld_job_bytes <= group_bytes;
          end
        end
        WGT_REST: begin
          state <= RUN;
          job_weights <= 1'b1;
          job_dest <= ld_take_wslot;
          job_faulted <= 1'b0;
          job_issued <= 8'(wgt_first_beats);
          wgt_rest_pending <= 1'b0;
          wgt_rest_active <= 1'b1;
        end
        RUN: begin
          if (issue) begin
            job_issued <= job_issued + 8'd1;
          end
          if (fault_now) begin
            job_faulted <= 1'b1;
            ld_cut_valid <= 1'b1;
            ld_cut_id <= job_weights;
            ld_cut_beats <= job_issued;
            ld_fault_valid <= 1'b1;
            ld_fault_slot <= tile_slot;
            ld_fault_va <= {beat_va[beat_rd[2:0]], 5'd0};
            ld_cut_keep <= 1'b0;
            if (!job_weights) begin
              ld_fault_resume <= group_resume;
            end else if (!wgt_rest_active) begin
              ld_fault_resume <= tile_start;
            end else begin
              // k-blocks whose weights issued before the fault still run, so their beats must land
              ld_cut_keep <= 1'b1;
              ld_fault_resume <= wgt_issued_kb < act_issued_kb ? wgt_issued_kb : act_issued_kb;
              ld_wgt_done_valid <= 1'b1;
              ld_wgt_done_slot <= tile_slot;
              ld_wgt_done_wslot <= job_dest;
              ld_wgt_done_kb <= wgt_issued_kb;
            end
          end
          if (job_end) begin
            if (job_faulted) begin
              state <= IDLE;
              if (job_weights && !wgt_rest_active) begin
                ld_release_wslot_valid <= 1'b1;
                ld_release_wslot <= job_dest;
              end else if (!job_weights) begin
                ld_release_group_valid <= 1'b1;
                ld_release_group <= job_dest;
              end
              // the open weight job expects beats that will never be issued
              if (!job_weights && wgt_rest_pending) begin
                ld_cut_valid <= 1'b1;
                ld_cut_id <= 1'b1;
                ld_cut_beats <= 8'(wgt_first_beats);
                ld_cut_keep <= 1'b0;
              end
            end else if (job_weights) begin
              ld_wgt_done_valid <= 1'b1;
              ld_wgt_done_slot <= tile_slot;
              ld_wgt_done_wslot <= job_dest;
              ld_wgt_done_kb <= wgt_rest_pending ? wgt_first_beats[6:1] : 6'd32;
              if (tile_groups_done) begin
                state <= IDLE;
                ld_slot_loaded[tile_slot] <= 1'b1;
              end else begin
                state <= GRP_WAIT;
              end
            end else begin
              ld_grp_done_valid <= 1'b1;
              ld_grp_done_slot <= tile_slot;
              ld_grp_done_index <= tile_group;
              ld_grp_done_buffer <= job_dest;
              tile_group <= tile_group + 3'd1;
              if (tile_group == group_last) begin
                tile_groups_done <= 1'b1;
              end
              if (wgt_rest_pending) begin
                state <= WGT_REST;
              end else if (tile_group == group_last) begin
                state <= IDLE;
                ld_slot_loaded[tile_slot] <= 1'b1;
              end else begin
                state <= GRP_WAIT;
              end
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // tile fields
  logic tile_clk;

  mxu_icg u_icg_tile (
    .clk     (clk),
    .en      (req_pop),
    .test_en (test_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_act_va <= {req_desc[47:5], 5'd0};
    tile_wgt_va <= {req_desc[95:53], 5'd0};
    tile_act_stride <= {req_desc[167:149], 5'd0};
    tile_m_minus1 <= req_desc[198:192];
    tile_k_minus1 <= req_desc[207:200];
  end

  // generator
  logic addr_en;
  logic addr_clk;

  assign addr_en = !rst_ni || wgt_start || grp_start || wgt_rest_start || addr_push || (addr_active && (job_faulted || fault_now));

  mxu_icg u_icg_addr (
    .clk     (clk),
    .en      (addr_en),
    .test_en (test_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (!rst_ni) begin
      addr_active <= 1'b0;
      addr_need_lookup <= 1'b0;
      addr_left <= '0;
      addr_va <= '0;
      addr_stride <= '0;
    end else if (wgt_start) begin
      addr_active <= 1'b1;
      addr_need_lookup <= 1'b1;
      addr_va <= tile_wgt_va;
      addr_stride <= 24'd32;
      addr_left <= 8'(wgt_first) - 8'd1;
    end else if (wgt_rest_start) begin
      addr_active <= 1'b1;
      addr_need_lookup <= 1'b1;
      addr_va <= tile_wgt_va + {36'd0, wgt_first_beats, 5'd0};
      addr_stride <= 24'd32;
      addr_left <= 8'(wgt_beats) - 8'(wgt_first_beats) - 8'd1;
    end else if (grp_start) begin
      addr_active <= 1'b1;
      addr_need_lookup <= 1'b1;
      addr_va <= tile_act_va + {40'd0, tile_group, 5'd0};
      addr_stride <= tile_act_stride;
      addr_left <= 8'(tile_m_minus1);
    end else if (fault_now || job_faulted) begin
      addr_active <= 1'b0;
    end else if (addr_push) begin
      addr_need_lookup <= addr_page_next;
      addr_va <= addr_va + {24'd0, addr_stride};
      addr_left <= addr_left - 8'd1;
      if (addr_left == 8'd0) begin
        addr_active <= 1'b0;
      end
    end
  end

  // beat queue storage
  logic queue_en;
  logic queue_clk;

  assign queue_en = !rst_ni || addr_push || beat_pop || ld_rs_valid || (head_ready && head_lookup);

  mxu_icg u_icg_queue (
    .clk     (clk),
    .en      (queue_en),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_ni) begin
      beat_wr <= '0;
      beat_rd <= '0;
      rsp_wr <= '0;
      rsp_rd <= '0;
      ppn_current <= '0;
    end else begin
      if (addr_push) begin
        beat_wr <= beat_wr + 4'd1;
      end
      if (beat_pop) begin
        beat_rd <= beat_rd + 4'd1;
        if (head_lookup) begin
          rsp_rd <= rsp_rd + 4'd1;
          ppn_current <= rsp_ppn[rsp_rd[2:0]];
        end
      end
      if (ld_rs_valid) begin
        rsp_wr <= rsp_wr + 4'd1;
      end
    end
  end

  for (genvar e = 0; e < BEATS; e++) begin : g_entry
    logic [42:0] beat_va_q;
    logic beat_lookup_q;
    logic beat_last_q;
    logic rsp_fault_q;
    logic [27:0] rsp_ppn_q;
    assign beat_va[e] = beat_va_q;
    assign beat_lookup[e] = beat_lookup_q;
    assign beat_last[e] = beat_last_q;
    assign rsp_fault[e] = rsp_fault_q;
    assign rsp_ppn[e] = rsp_ppn_q;

    logic beat_clk;
    logic rsp_clk;

    mxu_icg u_icg_beat (
      .clk     (clk),
      .en      (addr_push && beat_wr[2:0] == 3'(e)),
      .test_en (test_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_va_q <= addr_va[47:5];
      beat_lookup_q <= addr_need_lookup;
      beat_last_q <= addr_left == 8'd0;
    end

    mxu_icg u_icg_rsp (
      .clk     (clk),
      .en      (ld_rs_valid && rsp_wr[2:0] == 3'(e)),
      .test_en (test_en),
      .gclk    (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      rsp_fault_q <= ld_rs_fault;
      rsp_ppn_q <= ld_rs_ppn;
    end
  end

  // protocol checks
  logic [3:0] lookups_open;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      lookups_open <= '0;
    end else begin
      lookups_open <= lookups_open + 4'(ld_lk_valid && ld_lk_ready) - 4'(ld_rs_valid);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(ld_ar_valid && head_lookup && rsp_empty))
    else $error("read request before its translation returned");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(ld_ar_valid && job_faulted))
    else $error("read request of a faulted load job");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(ld_rs_valid && lookups_open == 4'd0))
    else $error("translation response without a lookup");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(ld_req_valid && req_valid == 2'b11))
    else $error("load request queue overflow");

endmodule
