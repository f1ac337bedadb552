module mxu_wbuf (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  // load side
  input  logic         wbuf_wr_valid,
  output logic         wbuf_wr_ready,
  output logic         wbuf_staged,
  input  logic         wbuf_wr_slot,
  input  logic [5:0]   wbuf_wr_beat,
  input  logic [255:0] wbuf_wr_data,
  input  logic         wbuf_alloc_valid,
  input  logic         wbuf_alloc_slot,
  output logic [13:0]  wbuf_landed,

  // feeder side
  input  logic         rd_valid,
  input  logic         rd_slot,
  input  logic [7:0]   rd_addr,
  output logic [63:0]  rd_data,

  // memory test
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_bg,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  input  logic         bist_clr,
  output logic [1:0]   bist_fail
);

  localparam int STAGES = 4;

  logic ctrl_clk;
  logic select_clk;

  // staging buffer
  logic [255:0] stage_data [STAGES];
  logic         stage_slot [STAGES];
  logic [5:0]   stage_beat [STAGES];
  logic [2:0]   count;
  logic [1:0]   head;
  logic [1:0]   tail;
  logic         push;
  logic         pop;

  logic         head_valid;
  logic         head_slot;
  logic [5:0]   head_beat;
  logic [1:0]   part;
  logic [1:0]   done;
  logic [1:0]   write_now;
  logic [1:0]   macro_done;
  logic [1:0]   rd_hit;
  logic [6:0]   landed [2];
  logic [63:0]  rdata [2];
  logic         rd_select;

  // beats are taken one a cycle into the staging buffer, so a burst of
  // weight beats does not hold the shared read data queue for long
  assign wbuf_wr_ready = count != 3'(STAGES);
  assign push = wbuf_wr_valid & wbuf_wr_ready;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic         stage_clk;
    logic [255:0] data_q;
    logic         slot_q;
    logic [5:0]   beat_q;

    mxu_icg u_stage_gate (
      .clk     (clk),
      .en      (push && (tail == 2'(s))),
      .test_en (test_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= wbuf_wr_data;
      slot_q <= wbuf_wr_slot;
      beat_q <= wbuf_wr_beat;
    end

    assign stage_data[s] = data_q;
    assign stage_slot[s] = slot_q;
    assign stage_beat[s] = beat_q;
  end

  assign head_valid = count != 3'd0;
  // a staged beat is counted in landed only when it is written
  assign wbuf_staged = head_valid;
  assign head_slot = stage_slot[head];
  assign head_beat = stage_beat[head];

  // row writes
  // rows 0 and 1 of a beat go to macro 0 and rows 2 and 3 to macro 1, at
  // address {slot, beat, row[0]}, so a beat lands in two cycles. A macro
  // waits while the feeder reads it.
  for (genvar i = 0; i < 2; i++) begin : g_hit
    assign rd_hit[i] = rd_valid && (rd_addr[1] == 1'(i));
    assign write_now[i] = head_valid & ~done[i] & ~rd_hit[i];
    assign macro_done[i] = done[i] | (write_now[i] & part[i]);
  end

  assign pop = head_valid && (macro_done == 2'b11);

  mxu_icg u_ctrl_gate (
    .clk     (clk),
    .en      (~rst_ni | push | head_valid | wbuf_alloc_valid),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_ni) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      part <= '0;
      done <= '0;
      landed[0] <= '0;
      landed[1] <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (push)
        tail <= tail + 2'd1;
      if (pop) begin
        head <= head + 2'd1;
        done <= '0;
      end else begin
        done <= macro_done;
      end
      part <= part ^ write_now;

      for (int s = 0; s < 2; s++) begin
        if (wbuf_alloc_valid && wbuf_alloc_slot == 1'(s))
          landed[s] <= '0;
        else if (pop && head_slot == 1'(s))
          landed[s] <= landed[s] + 7'd1;
      end
    end
  end

  assign wbuf_landed = {landed[1], landed[0]};

  // macros
  for (genvar i = 0; i < 2; i++) begin : g_mem
    logic        ce;
    logic        we;
    logic [63:0] wdata;

    assign we = write_now[i];
    assign ce = we | rd_hit[i];
    assign wdata = stage_data[head][128*i + 64*part[i] +: 64];

    mxu_sram_sp256x64 u_ram (
      .clk       (clk),
      .test_en   (test_en),
      .ce        (ce),
      .we        (we),
      .addr      (we ? {head_slot, head_beat, part[i]} : {rd_slot, rd_addr[7:2], rd_addr[0]}),
      .wdata     (wdata),
      .rdata     (rdata[i]),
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

    property no_collision;
      @(posedge clk) disable iff (!rst_ni) !(we && rd_hit[i]);
    endproperty
    assert property (no_collision);
  end

  // read data select
  mxu_icg u_select_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (test_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    rd_select <= rd_addr[1];
  end

  assign rd_data = rdata[rd_select];

endmodule
