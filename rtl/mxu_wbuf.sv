module mxu_wbuf (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  // load side
  input  logic         wbuf_wr_valid,
  output logic         wbuf_wr_ready,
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

  logic ctrl_clk;
  logic beat_clk;
  logic select_clk;

  logic [255:0] beat_data;
  logic         beat_slot;
  logic [5:0]   beat_index;
  logic         busy;
  logic [1:0]   part;
  logic         push;
  logic         write_now;
  logic [6:0]   landed [2];
  logic [63:0]  rdata [2];
  logic         rd_select;

  assign wbuf_wr_ready = ~busy;
  assign push = wbuf_wr_valid & ~busy;

  // beat register
  mxu_icg u_beat_gate (
    .clk     (clk),
    .en      (push),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= wbuf_wr_data;
    beat_slot <= wbuf_wr_slot;
    beat_index <= wbuf_wr_beat;
  end

  // one weight row a cycle, held off while the feeder reads the slot
  assign write_now = busy & ~(rd_valid & (rd_slot == beat_slot));

  mxu_icg u_ctrl_gate (
    .clk     (clk),
    .en      (~rst_ni | push | busy | wbuf_alloc_valid),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_ni) begin
      busy <= 1'b0;
      part <= '0;
      landed[0] <= '0;
      landed[1] <= '0;
    end else begin
      if (push) begin
        busy <= 1'b1;
        part <= '0;
      end else if (write_now) begin
        part <= part + 2'd1;
        if (part == 2'd3)
          busy <= 1'b0;
      end

      for (int s = 0; s < 2; s++) begin
        if (wbuf_alloc_valid && wbuf_alloc_slot == 1'(s))
          landed[s] <= '0;
        else if (write_now && part == 2'd3 && beat_slot == 1'(s))
          landed[s] <= landed[s] + 7'd1;
      end
    end
  end

  assign wbuf_landed = {landed[1], landed[0]};

  // macros, one per slot
  for (genvar i = 0; i < 2; i++) begin : g_mem
    logic ce;
    logic we;
    logic rd_hit;

    assign rd_hit = rd_valid && (rd_slot == 1'(i));
    assign we = write_now && (beat_slot == 1'(i));
    assign ce = we | rd_hit;

    mxu_sram_sp256x64 u_ram (
      .clk       (clk),
      .test_en   (test_en),
      .ce        (ce),
      .we        (we),
      .addr      (we ? {beat_index, part} : rd_addr),
      .wdata     (beat_data[64*part +: 64]),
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
      @(posedge clk) disable iff (!rst_ni) !(we && rd_hit);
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
    rd_select <= rd_slot;
  end

  assign rd_data = rdata[rd_select];

endmodule
