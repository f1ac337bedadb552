module mxu_axi (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         rst_gate_n,
  input  logic         test_en,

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

  input  logic         ld_ar_valid,
  output logic         ld_ar_ready,
  input  logic         ld_ar_id,
  input  logic [39:0]  ld_ar_addr,
  input  logic         ld_job_valid,
  output logic         ld_job_ready,
  input  logic         ld_job_id,
  input  logic         ld_job_dest,
  input  logic [7:0]   ld_job_beats,
  input  logic [5:0]   ld_job_bytes,
  input  logic         ld_cut_valid,
  input  logic         ld_cut_id,
  input  logic [7:0]   ld_cut_beats,
  input  logic         ld_cut_keep,

  output logic         abuf_wr_valid,
  input  logic         abuf_wr_ready,
  input  logic         abuf_staged,
  output logic [0:0]   abuf_wr_group,
  output logic [6:0]   abuf_wr_row,
  output logic [255:0] abuf_wr_data,
  output logic         wbuf_wr_valid,
  input  logic         wbuf_wr_ready,
  input  logic         wbuf_staged,
  output logic [0:0]   wbuf_wr_slot,
  output logic [5:0]   wbuf_wr_beat,
  output logic [255:0] wbuf_wr_data,

  input  logic         st_wr_valid,
  input  logic [39:0]  st_wr_addr,
  input  logic [255:0] st_wr_data,
  input  logic         st_wr_bank,
  output logic         st_wr_credit,
  output logic         st_b_valid,
  output logic         st_b_bank,

  input  logic         axi_drain_req,
  output logic         act_idle,
  output logic         wgt_idle,
  output logic         axi_drain_done,
  output logic         bus_err
);

  localparam int READS_MAX = 160;
  localparam int WRITES_MAX = 128;
  localparam int RDATA_DEPTH = 4;
  localparam int JOBS = 4;
  localparam int STORES = 8;

  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_awid = 2'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;

  // read request slots and counters
  logic        ar_push;
  logic        ar_slots_ready;
  logic        arid_q;
  logic [7:0]  reads_open;
  logic [7:0]  act_open;
  logic [7:0]  wgt_open;
  logic        r_valid_q;
  logic        r_id_q;

  // a read counts as open from its load into a slot, which keeps at most 160 on the bus
  assign ld_ar_ready = ar_slots_ready && reads_open < 8'(READS_MAX);
  assign ar_push = ld_ar_valid && ld_ar_ready;
  assign m_axi_arid = {1'b0, arid_q};

  mxu_port_slots #(
    .WIDTH (41)
  ) u_ar_slots (
    .clk        (clk),
    .rst_ni     (rst_ni),
    .rst_gate_n (rst_gate_n),
    .test_en    (test_en),
    .load       (ar_push),
    .load_ready (ar_slots_ready),
    .load_data  ({ld_ar_id, ld_ar_addr}),
    .port_valid (m_axi_arvalid),
    .port_ready (m_axi_arready),
    .port_data  ({arid_q, m_axi_araddr}),
    .port_fire  ()
  );

  logic ar_control_clk;

  mxu_icg u_icg_ar_control (
    .clk     (clk),
    .en      (!rst_ni || ar_push || r_valid_q),
    .test_en (test_en),
    .gclk    (ar_control_clk)
  );

  always_ff @(posedge ar_control_clk) begin
    if (!rst_ni) begin
      reads_open <= '0;
      act_open <= '0;
      wgt_open <= '0;
    end else begin
      reads_open <= reads_open + 8'(ar_push) - 8'(r_valid_q);
      act_open <= act_open + 8'(ar_push && !ld_ar_id) - 8'(r_valid_q && !r_id_q);
      wgt_open <= wgt_open + 8'(ar_push && ld_ar_id) - 8'(r_valid_q && r_id_q);
    end
  end

  // read data port registers
  // The beat registers load on every cycle with rready high and a read open, and rvalid only goes
  // into the valid flop, so the port inputs reach no clock-gate enable.
  logic [255:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         rready_q;
  logic         r_expected;
  logic         r_in_clk;
  logic         r_data_clk;

  assign m_axi_rready = rready_q && rst_gate_n;
  assign r_expected = rready_q && reads_open != 8'd0;

  mxu_icg u_icg_r_in (
    .clk     (clk),
    .en      (!rst_ni || r_expected || r_valid_q),
    .test_en (test_en),
    .gclk    (r_in_clk)
  );

  always_ff @(posedge r_in_clk) begin
    if (!rst_ni) begin
      r_valid_q <= 1'b0;
      r_id_q <= 1'b0;
      r_resp_q <= '0;
    end else begin
      r_valid_q <= m_axi_rvalid && m_axi_rready;
      r_id_q <= m_axi_rid[0];
      r_resp_q <= m_axi_rresp;
    end
  end

  mxu_icg u_icg_r_data (
    .clk     (clk),
    .en      (r_expected),
    .test_en (test_en),
    .gclk    (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data_q <= m_axi_rdata;
  end

  // read data queue
  logic [255:0] rdata_queue [RDATA_DEPTH];
  logic         rdata_id [RDATA_DEPTH];
  logic [2:0]   rdata_wr;
  logic [2:0]   rdata_rd;
  logic [2:0]   rdata_count;
  logic [2:0]   rdata_count_next;
  logic         rdata_pop;
  logic         rdata_empty;

  assign rdata_empty = rdata_wr == rdata_rd;
  assign rdata_count = rdata_wr - rdata_rd;
  assign rdata_count_next = rdata_count + 3'(r_valid_q) - 3'(rdata_pop);

  // load job records per read id
  logic         job_dest [2][JOBS];
  logic [7:0]   job_beats [2][JOBS];
  logic [5:0]   job_bytes [2][JOBS];
  logic         job_discard [2][JOBS];
  logic [2:0]   job_wr [2];
  logic [2:0]   job_rd [2];
  logic [7:0]   job_count [2];
  logic [1:0]   job_empty;
  logic [1:0]   job_done;

  for (genvar i = 0; i < 2; i++) begin : g_job_state
    assign job_empty[i] = job_wr[i] == job_rd[i];
    assign job_done[i] = !job_empty[i] && job_count[i] >= job_beats[i][job_rd[i][1:0]];
  end

  assign ld_job_ready = job_wr[ld_job_id] != {~job_rd[ld_job_id][2], job_rd[ld_job_id][1:0]};

  // return routing
  logic         head_id;
  logic [1:0]   head_slot;
  logic         head_dest;
  logic [5:0]   head_bytes;
  logic         head_discard;
  logic         head_known;
  logic         abuf_free;
  logic         wbuf_free;
  logic         route_act;
  logic         route_wgt;
  logic [31:0]  byte_keep;
  logic [255:0] masked_data;

  assign head_id = rdata_id[rdata_rd[1:0]];
  assign head_slot = job_rd[head_id][1:0];
  assign head_dest = job_dest[head_id][head_slot];
  assign head_bytes = job_bytes[head_id][head_slot];
  assign head_discard = job_discard[head_id][head_slot];
  assign head_known = !job_empty[head_id] && !job_done[head_id];
  assign abuf_free = !abuf_wr_valid || abuf_wr_ready;
  assign wbuf_free = !wbuf_wr_valid || wbuf_wr_ready;
  assign route_act = !rdata_empty && head_known && !head_id && !head_discard && abuf_free;
  assign route_wgt = !rdata_empty && head_known && head_id && !head_discard && wbuf_free;
  assign rdata_pop = route_act || route_wgt || (!rdata_empty && head_known && head_discard);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      byte_keep[b] = 6'(b) < head_bytes;
      masked_data[8*b +: 8] = byte_keep[b] ? rdata_queue[rdata_rd[1:0]][8*b +: 8] : 8'd0;
    end
  end

  // read queue control
  logic rdata_control_clk;

  mxu_icg u_icg_rdata_control (
    .clk     (clk),
    .en      (!rst_ni || r_valid_q || !rdata_empty || !rready_q || ld_job_valid || ld_cut_valid
              || job_empty != 2'b11),
    .test_en (test_en),
    .gclk    (rdata_control_clk)
  );

  always_ff @(posedge rdata_control_clk) begin
    if (!rst_ni) begin
      rdata_wr <= '0;
      rdata_rd <= '0;
      rready_q <= 1'b0;
      job_wr[0] <= '0;
      job_wr[1] <= '0;
      job_rd[0] <= '0;
      job_rd[1] <= '0;
      job_count[0] <= '0;
      job_count[1] <= '0;
    end else begin
      // one beat may still sit in the input register, so ready leaves room for it
      rready_q <= rdata_count_next < 3'(RDATA_DEPTH - 1);
      if (r_valid_q) begin
        rdata_wr <= rdata_wr + 3'd1;
      end
      if (rdata_pop) begin
        rdata_rd <= rdata_rd + 3'd1;
      end
      for (int i = 0; i < 2; i++) begin
        if (job_done[i]) begin
          job_rd[i] <= job_rd[i] + 3'd1;
          job_count[i] <= '0;
        end else if (rdata_pop && head_id == 1'(i)) begin
          job_count[i] <= job_count[i] + 8'd1;
        end
        if (ld_job_valid && ld_job_id == 1'(i)) begin
          job_wr[i] <= job_wr[i] + 3'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_job_id
    for (genvar e = 0; e < JOBS; e++) begin : g_job
      logic job_dest_q;
      logic [7:0] job_beats_q;
      logic [5:0] job_bytes_q;
      logic job_discard_q;
      assign job_dest[i][e] = job_dest_q;
      assign job_beats[i][e] = job_beats_q;
      assign job_bytes[i][e] = job_bytes_q;
      assign job_discard[i][e] = job_discard_q;

      logic job_clk;
      logic job_push;
      logic job_cut;

      assign job_push = ld_job_valid && ld_job_id == 1'(i) && job_wr[i][1:0] == 2'(e);
      assign job_cut = ld_cut_valid && ld_cut_id == 1'(i) && job_wr[i][1:0] == 2'(e + 1);

      mxu_icg u_icg_job (
        .clk     (clk),
        .en      (job_push || job_cut),
        .test_en (test_en),
        .gclk    (job_clk)
      );

      always_ff @(posedge job_clk) begin
        if (job_push) begin
          job_dest_q <= ld_job_dest;
          job_beats_q <= ld_job_beats;
          job_bytes_q <= ld_job_bytes;
          job_discard_q <= 1'b0;
        end else begin
          job_beats_q <= ld_cut_beats;
          job_discard_q <= !ld_cut_keep;
        end
      end
    end
  end

  for (genvar e = 0; e < RDATA_DEPTH; e++) begin : g_rdata
    logic [255:0] rdata_queue_q;
    logic rdata_id_q;
    assign rdata_queue[e] = rdata_queue_q;
    assign rdata_id[e] = rdata_id_q;

    logic rdata_clk;

    mxu_icg u_icg_rdata (
      .clk     (clk),
      .en      (r_valid_q && rdata_wr[1:0] == 2'(e)),
      .test_en (test_en),
      .gclk    (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata_queue_q <= r_data_q;
      rdata_id_q <= r_id_q;
    end
  end

  // A destination is idle once none of its beats is outstanding, in the write register or staged in
  // its buffer: a staged beat is counted in the buffer's landed count when it is written, and a slot
  // or group released before then would count it for its next load job.
  assign act_idle = job_empty[0] && !abuf_wr_valid && !abuf_staged;
  assign wgt_idle = job_empty[1] && !wbuf_wr_valid && !wbuf_staged;

  // buffer write registers
  logic buffer_control_clk;
  logic abuf_data_clk;
  logic wbuf_data_clk;

  mxu_icg u_icg_buffer_control (
    .clk     (clk),
    .en      (!rst_ni || !rdata_empty || abuf_wr_valid || wbuf_wr_valid),
    .test_en (test_en),
    .gclk    (buffer_control_clk)
  );

  always_ff @(posedge buffer_control_clk) begin
    if (!rst_ni) begin
      abuf_wr_valid <= 1'b0;
      wbuf_wr_valid <= 1'b0;
    end else begin
      if (abuf_free) begin
        abuf_wr_valid <= route_act;
      end
      if (wbuf_free) begin
        wbuf_wr_valid <= route_wgt;
      end
    end
  end

  mxu_icg u_icg_abuf_data (
    .clk     (clk),
    .en      (route_act),
    .test_en (test_en),
    .gclk    (abuf_data_clk)
  );

  always_ff @(posedge abuf_data_clk) begin
    abuf_wr_group <= head_dest;
    abuf_wr_row <= job_count[0][6:0];
    abuf_wr_data <= masked_data;
  end

  mxu_icg u_icg_wbuf_data (
    .clk     (clk),
    .en      (route_wgt),
    .test_en (test_en),
    .gclk    (wbuf_data_clk)
  );

  always_ff @(posedge wbuf_data_clk) begin
    wbuf_wr_slot <= head_dest;
    wbuf_wr_beat <= job_count[1][5:0];
    wbuf_wr_data <= rdata_queue[rdata_rd[1:0]];
  end

  // write queue, port slots and responses
  logic [39:0]  w_addr [STORES];
  logic [255:0] w_data [STORES];
  logic         w_bank [STORES];
  logic [3:0]   store_wr;
  logic [3:0]   aw_rd;
  logic [3:0]   w_rd;
  logic [3:0]   store_free;
  logic         aw_slots_ready;
  logic         w_slots_ready;
  logic         aw_load;
  logic         w_load;
  logic         b_valid_q;
  logic [1:0]   b_resp_q;
  logic [7:0]   writes_open;
  logic         b_bank [WRITES_MAX];
  logic [6:0]   b_wr;
  logic [6:0]   b_rd;
  logic         release_entry;

  // a write counts as open from its load into a slot, which keeps at most 128 on the bus
  assign aw_load = aw_slots_ready && store_wr != aw_rd && writes_open < 8'(WRITES_MAX);
  assign w_load = w_slots_ready && store_wr != w_rd;
  assign m_axi_bready = rst_gate_n && rst_ni;
  assign release_entry = store_free != aw_rd && store_free != w_rd;

  mxu_port_slots #(
    .WIDTH (40)
  ) u_aw_slots (
    .clk        (clk),
    .rst_ni     (rst_ni),
    .rst_gate_n (rst_gate_n),
    .test_en    (test_en),
    .load       (aw_load),
    .load_ready (aw_slots_ready),
    .load_data  (w_addr[aw_rd[2:0]]),
    .port_valid (m_axi_awvalid),
    .port_ready (m_axi_awready),
    .port_data  (m_axi_awaddr),
    .port_fire  ()
  );

  mxu_port_slots #(
    .WIDTH (256)
  ) u_w_slots (
    .clk        (clk),
    .rst_ni     (rst_ni),
    .rst_gate_n (rst_gate_n),
    .test_en    (test_en),
    .load       (w_load),
    .load_ready (w_slots_ready),
    .load_data  (w_data[w_rd[2:0]]),
    .port_valid (m_axi_wvalid),
    .port_ready (m_axi_wready),
    .port_data  (m_axi_wdata),
    .port_fire  ()
  );

  // write response register
  // bvalid only reaches this flop, and every count of responses runs from b_valid_q.
  logic b_in_clk;

  mxu_icg u_icg_b_in (
    .clk     (clk),
    .en      (!rst_ni || writes_open != 8'd0 || b_valid_q),
    .test_en (test_en),
    .gclk    (b_in_clk)
  );

  always_ff @(posedge b_in_clk) begin
    if (!rst_ni) begin
      b_valid_q <= 1'b0;
      b_resp_q <= '0;
    end else begin
      b_valid_q <= m_axi_bvalid && m_axi_bready;
      b_resp_q <= m_axi_bresp;
    end
  end

  // write control
  logic w_control_clk;

  mxu_icg u_icg_w_control (
    .clk     (clk),
    .en      (!rst_ni || st_wr_valid || aw_load || w_load || b_valid_q || release_entry
              || st_wr_credit || st_b_valid),
    .test_en (test_en),
    .gclk    (w_control_clk)
  );

  always_ff @(posedge w_control_clk) begin
    if (!rst_ni) begin
      store_wr <= '0;
      aw_rd <= '0;
      w_rd <= '0;
      store_free <= '0;
      writes_open <= '0;
      b_wr <= '0;
      b_rd <= '0;
      st_wr_credit <= 1'b0;
      st_b_valid <= 1'b0;
      st_b_bank <= 1'b0;
    end else begin
      if (st_wr_valid) begin
        store_wr <= store_wr + 4'd1;
      end
      if (aw_load) begin
        aw_rd <= aw_rd + 4'd1;
        b_wr <= b_wr + 7'd1;
      end
      if (w_load) begin
        w_rd <= w_rd + 4'd1;
      end
      writes_open <= writes_open + 8'(aw_load) - 8'(b_valid_q);
      st_wr_credit <= release_entry;
      if (release_entry) begin
        store_free <= store_free + 4'd1;
      end
      st_b_valid <= b_valid_q;
      if (b_valid_q) begin
        b_rd <= b_rd + 7'd1;
        st_b_bank <= b_bank[b_rd];
      end
    end
  end

  for (genvar e = 0; e < STORES; e++) begin : g_w
    logic [39:0]  w_addr_q;
    logic [255:0] w_data_q;
    logic         w_bank_q;
    logic         w_clk;

    assign w_addr[e] = w_addr_q;
    assign w_data[e] = w_data_q;
    assign w_bank[e] = w_bank_q;

    mxu_icg u_icg_w (
      .clk     (clk),
      .en      (st_wr_valid && store_wr[2:0] == 3'(e)),
      .test_en (test_en),
      .gclk    (w_clk)
    );

    always_ff @(posedge w_clk) begin
      w_addr_q <= st_wr_addr;
      w_data_q <= st_wr_data;
      w_bank_q <= st_wr_bank;
    end
  end

  // bank of each open write, eight entries behind each clock gate
  for (genvar g = 0; g < WRITES_MAX / 8; g++) begin : g_b
    logic [7:0] b_bank_q;
    logic       b_clk;

    for (genvar e = 0; e < 8; e++) begin : g_entry
      assign b_bank[8*g + e] = b_bank_q[e];
    end

    mxu_icg u_icg_b (
      .clk     (clk),
      .en      (aw_load && b_wr[6:3] == 4'(g)),
      .test_en (test_en),
      .gclk    (b_clk)
    );

    always_ff @(posedge b_clk) begin
      b_bank_q[b_wr[2:0]] <= w_bank[aw_rd[2:0]];
    end
  end

  // drain for translation invalidation
  logic [7:0] drain_act;
  logic [7:0] drain_wgt;
  logic [7:0] drain_writes;
  logic [3:0] stores_waiting;
  logic       drain_busy;
  logic       drain_clk;

  // stores waiting for an address slot, taken at the pointers' width so that a wrap drops out
  assign stores_waiting = store_wr - aw_rd;

  mxu_icg u_icg_drain (
    .clk     (clk),
    .en      (!rst_ni || axi_drain_req || drain_busy),
    .test_en (test_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_ni) begin
      drain_act <= '0;
      drain_wgt <= '0;
      drain_writes <= '0;
      drain_busy <= 1'b0;
      axi_drain_done <= 1'b0;
    end else if (axi_drain_req) begin
      drain_act <= act_open + 8'(ar_push && !ld_ar_id) - 8'(r_valid_q && !r_id_q);
      drain_wgt <= wgt_open + 8'(ar_push && ld_ar_id) - 8'(r_valid_q && r_id_q);
      drain_writes <= writes_open + 8'(stores_waiting) + 8'(st_wr_valid) - 8'(b_valid_q);
      drain_busy <= 1'b1;
      axi_drain_done <= 1'b0;
    end else begin
      if (r_valid_q && !r_id_q && drain_act != 8'd0) begin
        drain_act <= drain_act - 8'd1;
      end
      if (r_valid_q && r_id_q && drain_wgt != 8'd0) begin
        drain_wgt <= drain_wgt - 8'd1;
      end
      if (b_valid_q && drain_writes != 8'd0) begin
        drain_writes <= drain_writes - 8'd1;
      end
      if (drain_act == 8'd0 && drain_wgt == 8'd0 && drain_writes == 8'd0) begin
        drain_busy <= 1'b0;
        axi_drain_done <= 1'b1;
      end
    end
  end

  // bus error
  logic error_clk;

  mxu_icg u_icg_error (
    .clk     (clk),
    .en      (!rst_ni || r_valid_q || b_valid_q || bus_err),
    .test_en (test_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_ni) begin
      bus_err <= 1'b0;
    end else begin
      bus_err <= (r_valid_q && r_resp_q != 2'b00) || (b_valid_q && b_resp_q != 2'b00);
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (!rst_ni)
    reads_open <= 8'(READS_MAX))
    else $error("more reads outstanding than allowed");

  assert property (@(posedge clk) disable iff (!rst_ni)
    writes_open <= 8'(WRITES_MAX))
    else $error("more writes outstanding than allowed");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(r_valid_q && rdata_count == 3'(RDATA_DEPTH)))
    else $error("read data queue overflow");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(st_wr_valid && store_wr - store_free == 4'(STORES)))
    else $error("store entry overflow");

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(r_valid_q && job_empty[r_id_q] && rdata_empty))
    else $error("read data without a load job");

endmodule
