module mxu_tlb (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        rst_gate_n,
  input  logic        test_en,

  input  logic        ld_lk_valid,
  output logic        ld_lk_ready,
  input  logic [35:0] ld_lk_vpn,
  output logic        ld_rs_valid,
  output logic        ld_rs_fault,
  output logic [27:0] ld_rs_ppn,

  input  logic        st_lk_valid,
  output logic        st_lk_ready,
  input  logic [35:0] st_lk_vpn,
  output logic        st_rs_valid,
  output logic        st_rs_fault,
  output logic [27:0] st_rs_ppn,

  input  logic        pf_valid,
  output logic        pf_ready,
  input  logic [47:0] pf_act_va,
  input  logic [23:0] pf_act_stride,
  input  logic [47:0] pf_wgt_va,
  input  logic [47:0] pf_out_va,
  input  logic [23:0] pf_out_stride,
  input  logic [7:0]  pf_rows,
  input  logic [8:0]  pf_k,

  input  logic        inv_valid,
  input  logic        inv_all,
  input  logic [35:0] inv_vpn,
  output logic        inv_busy,
  output logic        axi_drain_req,
  input  logic        axi_drain_done,
  input  logic        mbist_active,

  output logic        ptw_req_valid,
  input  logic        ptw_req_ready,
  output logic [3:0]  ptw_req_id,
  output logic [35:0] ptw_req_vpn,
  input  logic        ptw_rsp_valid,
  input  logic [3:0]  ptw_rsp_id,
  input  logic [35:0] ptw_rsp_vpn,
  input  logic [27:0] ptw_rsp_ppn,
  input  logic        ptw_rsp_fault,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clr,
  output logic [3:0]  bist_fail
);

  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam int WALKS = 16;
  localparam int SET_GROUPS = 16;
  localparam int SETS_PER_GROUP = SETS / SET_GROUPS;
  localparam int ORDER_DEPTH = 4;
  localparam int PREFETCH_RESERVE = 2;
  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    OP_LOAD,
    OP_STORE,
    OP_PREFETCH,
    OP_INVALIDATE,
    OP_FILL
  } op_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_REQ,
    WALK_SEND,
    WALK_BUSY,
    WALK_DONE,
    WALK_HOLD
  } walk_state_t;

  typedef enum logic [1:0] {
    INV_IDLE,
    INV_LOOKUP,
    INV_DRAIN
  } inv_state_t;

  function automatic logic [6:0] set_of(input logic [35:0] vpn);
    return vpn[6:0] ^ vpn[13:7];
  endfunction

  // walk trackers
  walk_state_t walk_state [WALKS];
  logic [WALKS-1:0] walk_stale;
  logic [WALKS-1:0] walk_rewalk;
  logic [WALKS-1:0] walk_fault;
  logic [35:0]      walk_vpn [WALKS];
  logic [27:0]      walk_ppn [WALKS];

  // lookup pipeline
  logic        s1_valid;
  op_t         s1_op;
  logic [35:0] s1_vpn;
  logic [27:0] s1_ppn;
  logic [6:0]  s1_set;
  logic [1:0]  s1_order;
  logic        s1_lookup;
  logic        s1_fill;

  logic        s2_valid;
  op_t         s2_op;
  logic [35:0] s2_vpn;
  logic [6:0]  s2_set;
  logic [1:0]  s2_order;
  logic [31:0] s2_group_valid;

  logic        s3_valid;
  op_t         s3_op;
  logic [35:0] s3_vpn;
  logic [6:0]  s3_set;
  logic [1:0]  s3_order;
  logic        s3_hit;
  logic [3:0]  s3_hit_way;
  logic [27:0] s3_ppn;
  logic        s3_match;
  logic [3:0]  s3_match_id;
  logic        s3_ahead;
  logic [3:0]  s3_ahead_id;
  logic        walk_alloc;

  logic [WAYS-1:0] valid [SETS];
  logic [1:0]      victim [SETS];

  logic [63:0] way_rdata [WAYS];

  // invalidation state
  inv_state_t  inv_state;
  logic        inv_pending;
  logic        inv_issued;
  logic [35:0] inv_page;
  logic [1:0]  drain_guard;
  logic        inv_go;
  logic        inv_go_all;
  logic        inv_op_go;

  // walker port registers
  logic        rsp_valid_q;
  logic [3:0]  rsp_id_q;
  logic [35:0] rsp_vpn_q;
  logic [27:0] rsp_ppn_q;
  logic        rsp_fault_q;
  logic        rsp2_valid;
  logic [3:0]  rsp2_id;
  logic [27:0] rsp2_ppn;
  logic        rsp2_fault;

  // request order of new walks
  logic [3:0]  fifo_id [WALKS];
  logic [3:0]  fifo_head;
  logic [3:0]  fifo_tail;
  logic [4:0]  fifo_count;

  logic turn_store;

  // tracker summary
  logic [WALKS-1:0] walk_idle;
  logic [WALKS-1:0] walk_fill;
  logic [WALKS-1:0] walk_retry;
  logic [4:0]       free_count;
  logic             demand_room_q;
  logic             prefetch_room_q;
  logic             fill_any;
  logic [3:0]       fill_id;
  logic             retry_any;
  logic [3:0]       retry_id;
  logic             alloc_any;
  logic [3:0]       alloc_id;

  always_comb begin
    free_count = '0;
    fill_any = 1'b0;
    fill_id = '0;
    retry_any = 1'b0;
    retry_id = '0;
    alloc_any = 1'b0;
    alloc_id = '0;
    for (int i = WALKS - 1; i >= 0; i--) begin
      walk_idle[i] = walk_state[i] == WALK_IDLE;
      walk_fill[i] = walk_state[i] == WALK_DONE;
      walk_retry[i] = walk_state[i] == WALK_REQ && walk_rewalk[i];
      free_count = free_count + 5'(walk_idle[i]);
      if (walk_fill[i]) begin
        fill_any = 1'b1;
        fill_id = 4'(i);
      end
      if (walk_retry[i]) begin
        retry_any = 1'b1;
        retry_id = 4'(i);
      end
      if (walk_idle[i]) begin
        alloc_any = 1'b1;
        alloc_id = 4'(i);
      end
    end
  end

  // admission
  logic        order_space_load;
  logic        order_space_store;
  logic [1:0]  order_index_load;
  logic [1:0]  order_index_store;
  logic        page_valid;
  logic [35:0] page_vpn;
  logic        fill_go;
  logic        lookup_slot;
  logic        demand_room;
  logic        prefetch_room;
  logic        load_can;
  logic        store_can;
  logic        load_fire;
  logic        store_fire;
  logic        prefetch_fire;
  logic        accept_any;

  // a fill holds the arrays for two cycles, so nothing is accepted behind it
  assign fill_go = rst_ni && fill_any && !inv_go && !s1_fill;
  assign inv_op_go = rst_ni && !fill_go && !s1_fill && inv_state == INV_LOOKUP && !inv_issued;
  assign lookup_slot = rst_ni && !fill_go && !s1_fill && !(inv_state == INV_LOOKUP && !inv_issued);

  // one free walk is kept for every lookup ahead that may still miss. the rule is taken
  // a cycle early, so it also counts the lookup accepted then and the walk taken then.
  logic [4:0] room_need;

  assign room_need = 5'(s1_valid && s1_op <= OP_PREFETCH) + 5'(s2_valid && s2_op <= OP_PREFETCH) + 5'd2;
  assign demand_room = demand_room_q;
  assign prefetch_room = prefetch_room_q;

  // these two flops see a new walk count nearly every cycle and are left ungated
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      demand_room_q <= 1'b0;
      prefetch_room_q <= 1'b0;
    end else begin
      demand_room_q <= free_count > room_need;
      prefetch_room_q <= free_count > room_need + 5'(PREFETCH_RESERVE);
    end
  end

  assign load_can = lookup_slot && demand_room && order_space_load;
  assign store_can = lookup_slot && demand_room && order_space_store;
  assign ld_lk_ready = load_can && (!turn_store || !(st_lk_valid && store_can));
  assign st_lk_ready = store_can && (turn_store || !(ld_lk_valid && load_can));
  assign load_fire = ld_lk_valid && ld_lk_ready;
  assign store_fire = st_lk_valid && st_lk_ready;
  assign prefetch_fire = page_valid && lookup_slot && prefetch_room && !load_fire && !store_fire;
  assign accept_any = fill_go || inv_op_go || load_fire || store_fire || prefetch_fire;

  logic turn_clk;

  mxu_icg u_turn_gate (
    .clk     (clk),
    .en      (!rst_ni || load_fire || store_fire),
    .test_en (test_en),
    .gclk    (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (!rst_ni)
      turn_store <= 1'b0;
    else
      turn_store <= load_fire;
  end

  // stage 1 register
  op_t         accept_op;
  logic [35:0] accept_vpn;
  logic [1:0]  accept_order;

  always_comb begin
    accept_order = order_index_load;
    if (fill_go) begin
      accept_op = OP_FILL;
      accept_vpn = walk_vpn[fill_id];
    end else if (inv_op_go) begin
      accept_op = OP_INVALIDATE;
      accept_vpn = inv_page;
    end else if (load_fire) begin
      accept_op = OP_LOAD;
      accept_vpn = ld_lk_vpn;
    end else if (store_fire) begin
      accept_op = OP_STORE;
      accept_vpn = st_lk_vpn;
      accept_order = order_index_store;
    end else begin
      accept_op = OP_PREFETCH;
      accept_vpn = page_vpn;
    end
  end

  logic s1_clk;
  logic s1_data_clk;

  mxu_icg u_s1_gate (
    .clk     (clk),
    .en      (!rst_ni || accept_any || s1_valid),
    .test_en (test_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_ni)
      s1_valid <= 1'b0;
    else
      s1_valid <= accept_any;
  end

  mxu_icg u_s1_data_gate (
    .clk     (clk),
    .en      (accept_any),
    .test_en (test_en),
    .gclk    (s1_data_clk)
  );

  always_ff @(posedge s1_data_clk) begin
    s1_op <= accept_op;
    s1_vpn <= accept_vpn;
    s1_set <= set_of(accept_vpn);
    s1_order <= accept_order;
    s1_ppn <= walk_ppn[fill_id];
  end

  // way arrays
  logic            write_valid;
  logic [6:0]      write_set;
  logic [1:0]      write_way;
  logic [63:0]     write_data;
  logic [WAYS-1:0] way_ce;
  logic [6:0]      way_addr;

  assign s1_lookup = s1_valid && s1_op != OP_FILL;
  assign s1_fill = s1_valid && s1_op == OP_FILL;
  assign way_addr = write_valid ? write_set : s1_set;

  // fill write stage
  logic write_clk;
  logic write_data_clk;

  mxu_icg u_write_gate (
    .clk     (clk),
    .en      (!rst_ni || s1_fill || write_valid),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  // a fill that meets an invalidation is dropped, as its walk may predate the command
  always_ff @(posedge write_clk) begin
    if (!rst_ni)
      write_valid <= 1'b0;
    else
      write_valid <= s1_fill && !inv_go;
  end

  mxu_icg u_write_data_gate (
    .clk     (clk),
    .en      (s1_fill),
    .test_en (test_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_set <= s1_set;
    write_way <= victim[s1_set];
    write_data <= {7'd0, s1_ppn, s1_vpn[35:7]};
  end

  for (genvar i = 0; i < WAYS; i++) begin : g_way
    assign way_ce[i] = s1_lookup || (write_valid && write_way == 2'(i));

    mxu_sram_sp128x64 u_ram (
      .clk       (clk),
      .test_en   (test_en),
      .ce        (way_ce[i]),
      .we        (write_valid),
      .addr      (way_addr),
      .wdata     (write_data),
      .rdata     (way_rdata[i]),
      .bist_en   (bist_en),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_bg   (bist_bg),
      .bist_cmp  (bist_cmp),
      .bist_exp  (bist_exp),
      .bist_clr  (bist_clr),
      .bist_fail (bist_fail[i])
    );
  end

  // stage 2 register
  logic s2_clk;
  logic s2_data_clk;

  mxu_icg u_s2_gate (
    .clk     (clk),
    .en      (!rst_ni || s1_valid || s2_valid),
    .test_en (test_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (!rst_ni)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_lookup;
  end

  mxu_icg u_s2_data_gate (
    .clk     (clk),
    .en      (s1_lookup),
    .test_en (test_en),
    .gclk    (s2_data_clk)
  );

  always_ff @(posedge s2_data_clk) begin
    s2_op <= s1_op;
    s2_vpn <= s1_vpn;
    s2_set <= s1_set;
    s2_order <= s1_order;
    for (int s = 0; s < SETS_PER_GROUP; s++)
      s2_group_valid[WAYS*s +: WAYS] <= valid[{s1_set[6:3], 3'(s)}];
  end

  // walk match in stage 2
  // a walk taken by stage 3 in this cycle is not visible yet, so it is forwarded
  // when both lookups carry the same page
  logic [WALKS-1:0] walk_match;
  logic             s2_match;
  logic [3:0]       s2_match_id;
  logic             s2_ahead;

  always_comb begin
    s2_match = 1'b0;
    s2_match_id = '0;
    for (int i = 0; i < WALKS; i++) begin
      walk_match[i] = !walk_idle[i] && walk_vpn[i] == s2_vpn;
      if (walk_match[i]) begin
        s2_match = 1'b1;
        s2_match_id = 4'(i);
      end
    end
  end

  assign s2_ahead = walk_alloc && s3_vpn == s2_vpn;

  // tag compare on the array output
  logic [WAYS-1:0] way_hit;
  logic [27:0]     hit_ppn;

  always_comb begin
    hit_ppn = '0;
    for (int i = 0; i < WAYS; i++) begin
      way_hit[i] = s2_group_valid[WAYS*s2_set[2:0] + i] && way_rdata[i][28:0] == s2_vpn[35:7];
      hit_ppn = hit_ppn | ({28{way_hit[i]}} & way_rdata[i][56:29]);
    end
  end

  // stage 3 register
  logic s3_clk;
  logic s3_data_clk;

  mxu_icg u_s3_gate (
    .clk     (clk),
    .en      (!rst_ni || s2_valid || s3_valid),
    .test_en (test_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (!rst_ni)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  mxu_icg u_s3_data_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (test_en),
    .gclk    (s3_data_clk)
  );

  always_ff @(posedge s3_data_clk) begin
    s3_op <= s2_op;
    s3_vpn <= s2_vpn;
    s3_set <= s2_set;
    s3_order <= s2_order;
    s3_hit <= |way_hit;
    s3_hit_way <= way_hit;
    s3_ppn <= hit_ppn;
    s3_match <= s2_match;
    s3_match_id <= s2_match_id;
    s3_ahead <= s2_ahead;
    s3_ahead_id <= alloc_id;
  end

  // walk response match
  // a copy of the response matched one cycle earlier is turned away, since its walk
  // still reads as busy
  logic rsp_match;
  logic rsp_wake;

  assign rsp_match = rsp_valid_q && walk_state[rsp_id_q] == WALK_BUSY && walk_vpn[rsp_id_q] == rsp_vpn_q
                  && !(rsp2_valid && rsp2_id == rsp_id_q);
  assign rsp_wake = rsp2_valid && !walk_stale[rsp2_id];

  // stage 3 resolve
  logic             match_any;
  logic [3:0]       match_id;
  logic             s3_lookup;
  logic             s3_miss;
  logic             match_live;
  logic             match_result;
  logic             match_wake;
  logic             resolve_done;
  logic             resolve_fault;
  logic [27:0]      resolve_ppn;
  logic [3:0]       resolve_walk;

  // a walk matched in stage 2 may have ended since, but cannot have been given to another page
  assign match_any = s3_ahead || (s3_match && !walk_idle[s3_match_id]);
  assign match_id = s3_ahead ? s3_ahead_id : s3_match_id;

  assign s3_lookup = s3_valid && s3_op <= OP_PREFETCH;
  assign s3_miss = s3_lookup && !s3_hit;
  assign walk_alloc = s3_miss && !match_any;

  // a walk taken one cycle ago has no result yet
  assign match_live = s3_match && !walk_idle[s3_match_id] && !s3_ahead;
  assign match_result = match_live
                     && (walk_state[s3_match_id] == WALK_DONE || walk_state[s3_match_id] == WALK_HOLD);
  assign match_wake = match_live && rsp_wake && rsp2_id == s3_match_id;

  always_comb begin
    resolve_done = 1'b1;
    resolve_fault = 1'b0;
    resolve_ppn = s3_ppn;
    resolve_walk = match_any ? match_id : alloc_id;
    if (!s3_hit) begin
      if (match_wake) begin
        resolve_fault = rsp2_fault;
        resolve_ppn = rsp2_ppn;
      end else if (match_result) begin
        resolve_fault = walk_fault[s3_match_id];
        resolve_ppn = walk_ppn[s3_match_id];
      end else begin
        resolve_done = 1'b0;
      end
    end
  end

  // in-order responses
  mxu_tlb_order #(
    .DEPTH (ORDER_DEPTH)
  ) u_load_order (
    .clk           (clk),
    .rst_ni        (rst_ni),
    .test_en       (test_en),
    .space         (order_space_load),
    .alloc         (load_fire),
    .alloc_index   (order_index_load),
    .resolve_valid (s3_valid && s3_op == OP_LOAD),
    .resolve_index (s3_order),
    .resolve_done  (resolve_done),
    .resolve_fault (resolve_fault),
    .resolve_ppn   (resolve_ppn),
    .resolve_walk  (resolve_walk),
    .wake_valid    (rsp_wake),
    .wake_walk     (rsp2_id),
    .wake_fault    (rsp2_fault),
    .wake_ppn      (rsp2_ppn),
    .rs_valid      (ld_rs_valid),
    .rs_fault      (ld_rs_fault),
    .rs_ppn        (ld_rs_ppn)
  );

  mxu_tlb_order #(
    .DEPTH (ORDER_DEPTH)
  ) u_store_order (
    .clk           (clk),
    .rst_ni        (rst_ni),
    .test_en       (test_en),
    .space         (order_space_store),
    .alloc         (store_fire),
    .alloc_index   (order_index_store),
    .resolve_valid (s3_valid && s3_op == OP_STORE),
    .resolve_index (s3_order),
    .resolve_done  (resolve_done),
    .resolve_fault (resolve_fault),
    .resolve_ppn   (resolve_ppn),
    .resolve_walk  (resolve_walk),
    .wake_valid    (rsp_wake),
    .wake_walk     (rsp2_id),
    .wake_fault    (rsp2_fault),
    .wake_ppn      (rsp2_ppn),
    .rs_valid      (st_rs_valid),
    .rs_fault      (st_rs_fault),
    .rs_ppn        (st_rs_ppn)
  );

  // prefetch pages
  mxu_tlb_prefetch u_prefetch (
    .clk           (clk),
    .rst_ni        (rst_ni),
    .test_en       (test_en),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_act_va     (pf_act_va),
    .pf_act_stride (pf_act_stride),
    .pf_wgt_va     (pf_wgt_va),
    .pf_out_va     (pf_out_va),
    .pf_out_stride (pf_out_stride),
    .pf_rows       (pf_rows),
    .pf_k          (pf_k),
    .page_valid    (page_valid),
    .page_vpn      (page_vpn),
    .page_take     (prefetch_fire)
  );

  // valid bits and victim pointers
  logic inv_clear;

  assign inv_clear = s3_valid && s3_op == OP_INVALIDATE && s3_hit;

  for (genvar g = 0; g < SET_GROUPS; g++) begin : g_sets
    logic set_clk;
    logic group_fill;
    logic group_clear;

    assign group_fill = write_valid && write_set[6:3] == 4'(g);
    assign group_clear = inv_clear && s3_set[6:3] == 4'(g);

    mxu_icg u_gate (
      .clk     (clk),
      .en      (!rst_ni || (inv_go && inv_go_all) || group_fill || group_clear),
      .test_en (test_en),
      .gclk    (set_clk)
    );

    for (genvar s = g * SETS_PER_GROUP; s < (g + 1) * SETS_PER_GROUP; s++) begin : g_set
      logic [WAYS-1:0] valid_next;
      logic [WAYS-1:0] valid_q;
      logic [1:0]      victim_q;

      assign valid[s] = valid_q;
      assign victim[s] = victim_q;

      // a clear wins over a fill of the same cycle, so no old translation survives an invalidation
      always_comb begin
        valid_next = valid[s];
        if (group_fill && write_set == 7'(s))
          valid_next[write_way] = 1'b1;
        if (group_clear && s3_set == 7'(s))
          valid_next = valid_next & ~s3_hit_way;
        if (inv_go && inv_go_all)
          valid_next = '0;
      end

      always_ff @(posedge set_clk) begin
        if (!rst_ni) begin
          valid_q <= '0;
          victim_q <= '0;
        end else begin
          valid_q <= valid_next;
          if (group_fill && write_set == 7'(s))
            victim_q <= write_way + 2'd1;
        end
      end
    end
  end

  // walker request
  // The request leaves through two slots, and the walks see a fire one cycle late from
  // req_fire_q, so ptw_req_ready reaches only the slot control.
  logic req_fire;
  logic req_load;
  logic req_from_fifo;
  logic req_slots_ready;
  logic [3:0] req_pick;
  logic req_fire_q;
  logic [3:0] req_fire_id_q;

  assign req_from_fifo = !retry_any && fifo_count != 5'd0;
  assign req_load = rst_ni && (retry_any || req_from_fifo) && req_slots_ready;
  assign req_pick = retry_any ? retry_id : fifo_id[fifo_head];

  mxu_port_slots #(
    .WIDTH (40)
  ) u_req_slots (
    .clk        (clk),
    .rst_ni     (rst_ni),
    .rst_gate_n (rst_gate_n),
    .test_en    (test_en),
    .load       (req_load),
    .load_ready (req_slots_ready),
    .load_data  ({req_pick, walk_vpn[req_pick]}),
    .port_valid (ptw_req_valid),
    .port_ready (ptw_req_ready),
    .port_data  ({ptw_req_id, ptw_req_vpn}),
    .port_fire  (req_fire)
  );

  logic req_clk;

  mxu_icg u_req_gate (
    .clk     (clk),
    .en      (!rst_ni || ptw_req_valid || req_fire_q),
    .test_en (test_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    if (!rst_ni) begin
      req_fire_q <= 1'b0;
      req_fire_id_q <= '0;
    end else begin
      req_fire_q <= req_fire;
      req_fire_id_q <= ptw_req_id;
    end
  end

  logic fifo_clk;
  logic fifo_push;
  logic fifo_pop;

  assign fifo_push = walk_alloc;
  assign fifo_pop = req_load && req_from_fifo;

  mxu_icg u_fifo_gate (
    .clk     (clk),
    .en      (!rst_ni || fifo_push || fifo_pop),
    .test_en (test_en),
    .gclk    (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (!rst_ni) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_id[fifo_tail] <= alloc_id;
        fifo_tail <= fifo_tail + 4'd1;
      end
      if (fifo_pop)
        fifo_head <= fifo_head + 4'd1;
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end
  end

  // walker response registers
  // The response registers load on every cycle with a walk open, so ptw_rsp_valid reaches no
  // clock-gate enable. A response with no walk open is dropped, as it would match none.
  logic walk_listen;
  logic rsp_clk;

  assign walk_listen = walk_idle != '1;

  logic rsp_data_clk;
  logic rsp2_data_clk;

  mxu_icg u_rsp_gate (
    .clk     (clk),
    .en      (!rst_ni || walk_listen || rsp_valid_q || rsp2_valid),
    .test_en (test_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_ni) begin
      rsp_valid_q <= 1'b0;
      rsp2_valid <= 1'b0;
    end else begin
      rsp_valid_q <= ptw_rsp_valid && walk_listen;
      rsp2_valid <= rsp_match;
    end
  end

  mxu_icg u_rsp_data_gate (
    .clk     (clk),
    .en      (walk_listen),
    .test_en (test_en),
    .gclk    (rsp_data_clk)
  );

  always_ff @(posedge rsp_data_clk) begin
    rsp_id_q <= ptw_rsp_id;
    rsp_vpn_q <= ptw_rsp_vpn;
    rsp_ppn_q <= ptw_rsp_ppn;
    rsp_fault_q <= ptw_rsp_fault;
  end

  mxu_icg u_rsp2_data_gate (
    .clk     (clk),
    .en      (rsp_valid_q),
    .test_en (test_en),
    .gclk    (rsp2_data_clk)
  );

  always_ff @(posedge rsp2_data_clk) begin
    rsp2_id <= rsp_id_q;
    rsp2_ppn <= rsp_ppn_q;
    rsp2_fault <= rsp_fault_q;
  end

  // tracker updates
  for (genvar i = 0; i < WALKS; i++) begin : g_walk
    logic walk_clk;
    logic page_clk;
    logic result_clk;
    logic event_alloc;
    logic event_load;
    logic event_fire;
    logic event_response;
    logic event_fill;
    logic event_kill;
    walk_state_t state_q;
    logic stale_q;
    logic rewalk_q;
    logic fault_q;
    logic [35:0] vpn_q;
    logic [27:0] ppn_q;
    logic [1:0] hold_q;

    assign walk_state[i] = state_q;
    assign walk_stale[i] = stale_q;
    assign walk_rewalk[i] = rewalk_q;
    assign walk_fault[i] = fault_q;
    assign walk_vpn[i] = vpn_q;
    assign walk_ppn[i] = ppn_q;

    assign event_alloc = walk_alloc && alloc_id == 4'(i);
    assign event_load = req_load && req_pick == 4'(i);
    assign event_fire = req_fire_q && req_fire_id_q == 4'(i);
    assign event_response = rsp2_valid && rsp2_id == 4'(i);
    assign event_fill = fill_go && fill_id == 4'(i);

    // a fill still to be written is dropped, since its walk may predate the command
    assign event_kill = inv_go && state_q == WALK_DONE;

    mxu_icg u_gate (
      .clk     (clk),
      .en      (!rst_ni || s3_valid || state_q != WALK_IDLE),
      .test_en (test_en),
      .gclk    (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (!rst_ni) begin
        state_q <= WALK_IDLE;
        stale_q <= 1'b0;
        rewalk_q <= 1'b0;
        hold_q <= '0;
      end else begin
        case (state_q)
          WALK_IDLE: begin
            if (event_alloc) begin
              state_q <= WALK_REQ;
              stale_q <= 1'b0;
              rewalk_q <= 1'b0;
            end
          end
          WALK_REQ: begin
            if (event_load) begin
              state_q <= WALK_SEND;
              rewalk_q <= 1'b0;
            end
          end
          WALK_SEND: begin
            // stale_q follows inv_go while the request waits, which covers an invalidation in the
            // cycle of the fire itself
            if (event_fire) begin
              state_q <= WALK_BUSY;
              stale_q <= stale_q || inv_go;
            end else begin
              stale_q <= inv_go;
            end
          end
          WALK_BUSY: begin
            if (event_response) begin
              hold_q <= HOLD_CYCLES;
              if (stale_q) begin
                state_q <= WALK_REQ;
                stale_q <= 1'b0;
                rewalk_q <= 1'b1;
              end else if (inv_go) begin
                state_q <= WALK_IDLE;
              end else if (rsp2_fault) begin
                state_q <= WALK_HOLD;
              end else begin
                state_q <= WALK_DONE;
              end
            end else if (inv_go) begin
              stale_q <= 1'b1;
            end
          end
          WALK_DONE: begin
            if (event_kill)
              state_q <= WALK_IDLE;
            else if (event_fill)
              state_q <= WALK_HOLD;
          end
          default: begin
            if (hold_q == 2'd1)
              state_q <= WALK_IDLE;
            hold_q <= hold_q - 2'd1;
          end
        endcase
      end
    end

    mxu_icg u_page_gate (
      .clk     (clk),
      .en      (event_alloc),
      .test_en (test_en),
      .gclk    (page_clk)
    );

    always_ff @(posedge page_clk) begin
      vpn_q <= s3_vpn;
    end

    mxu_icg u_result_gate (
      .clk     (clk),
      .en      (event_response),
      .test_en (test_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      ppn_q <= rsp2_ppn;
      fault_q <= rsp2_fault;
    end
  end

  // invalidation sequence
  // the march overwrites every way, so the end of an MBIST run invalidates all
  // entries and marks the walks then outstanding stale
  logic mbist_seen;
  logic mbist_inv;
  logic inv_request;

  // stale walks still out at the walker
  logic stale_open;

  always_comb begin
    stale_open = 1'b0;
    for (int i = 0; i < WALKS; i++)
      if (walk_state[i] == WALK_BUSY && walk_stale[i])
        stale_open = 1'b1;
  end

  assign mbist_inv = mbist_seen && !mbist_active;
  assign inv_request = inv_valid || mbist_inv;
  assign inv_go = rst_ni && inv_state == INV_IDLE && (inv_request || inv_pending);
  assign inv_go_all = inv_pending || inv_all || mbist_inv;
  assign inv_busy = inv_state != INV_IDLE || inv_pending;

  logic inv_clk;

  mxu_icg u_inv_gate (
    .clk     (clk),
    .en      (!rst_ni || inv_request || inv_busy || axi_drain_req || (mbist_active && !mbist_seen)),
    .test_en (test_en),
    .gclk    (inv_clk)
  );

  // the drain handshake is sampled only after the guard runs out, so a done level
  // left over from the previous drain is never taken for this one
  always_ff @(posedge inv_clk) begin
    if (!rst_ni) begin
      inv_state <= INV_IDLE;
      inv_pending <= 1'b0;
      inv_issued <= 1'b0;
      drain_guard <= '0;
      axi_drain_req <= 1'b0;
      mbist_seen <= 1'b0;
    end else begin
      axi_drain_req <= inv_go;
      mbist_seen <= mbist_active;
      if (drain_guard != 2'd0)
        drain_guard <= drain_guard - 2'd1;

      if (inv_go) begin
        inv_pending <= 1'b0;
        inv_issued <= 1'b0;
        inv_page <= inv_vpn;
        drain_guard <= 2'd3;
        inv_state <= inv_go_all ? INV_DRAIN : INV_LOOKUP;
      end else begin
        if (inv_request)
          inv_pending <= 1'b1;
        if (inv_op_go)
          inv_issued <= 1'b1;
        if (inv_state == INV_LOOKUP && s3_valid && s3_op == OP_INVALIDATE)
          inv_state <= INV_DRAIN;
        if (inv_state == INV_DRAIN && drain_guard == 2'd0 && axi_drain_done && !stale_open)
          inv_state <= INV_IDLE;
      end
    end
  end

  // checks
  logic duplicate_walk;

  always_comb begin
    duplicate_walk = 1'b0;
    for (int i = 0; i < WALKS; i++)
      for (int j = i + 1; j < WALKS; j++)
        if (!walk_idle[i] && !walk_idle[j] && walk_vpn[i] == walk_vpn[j])
          duplicate_walk = 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_ni) s2_valid |-> $onehot0(way_hit));
  assert property (@(posedge clk) disable iff (!rst_ni) !duplicate_walk);
  assert property (@(posedge clk) disable iff (!rst_ni) walk_alloc |-> alloc_any);
  assert property (@(posedge clk) disable iff (!rst_ni) s3_valid && s3_op <= OP_STORE && resolve_done && !s3_hit
                   |-> match_any && (match_result || match_wake));

endmodule
