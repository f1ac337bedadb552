module mxu_abuf (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  // load side
  input  logic         abuf_wr_valid,
  output logic         abuf_wr_ready,
  input  logic         abuf_wr_group,
  input  logic [6:0]   abuf_wr_row,
  input  logic [255:0] abuf_wr_data,
  input  logic         abuf_alloc_valid,
  input  logic         abuf_alloc_group,
  output logic [15:0]  abuf_landed,

  // feeder side
  input  logic         rd_valid,
  input  logic [1:0]   rd_macro,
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
  output logic [3:0]   bist_fail
);

  localparam int STAGES = 2;

  logic ctrl_clk;
  logic select_clk;

  // staging buffer
  logic [255:0] stage_data [STAGES];
  logic         stage_group [STAGES];
  logic [6:0]   stage_row [STAGES];
  logic [1:0]   count;
  logic         head;
  logic         tail;
  logic         push;
  logic         pop;
  logic [3:0]   written;
  logic [3:0]   write_now;
  logic [3:0]   lane_done;

  logic         head_valid;
  logic [6:0]   head_row;
  logic         head_group;
  logic [7:0]   landed [2];

  logic [3:0]   ce;
  logic [3:0]   we;
  logic [3:0]   rd_hit;
  logic [63:0]  rdata [4];
  logic [1:0]   rd_select;

  assign abuf_wr_ready = count != 2'(STAGES);
  assign push = abuf_wr_valid & abuf_wr_ready;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage_clk;

    mxu_icg u_stage_gate (
      .clk     (clk),
      .en      (push && (tail == 1'(s))),
      .test_en (test_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data[s] <= abuf_wr_data;
      stage_group[s] <= abuf_wr_group;
      stage_row[s] <= abuf_wr_row;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_row = stage_row[head];
  assign head_group = stage_group[head];

  // lane writes
  // lane j of a row goes to macro (row + j) mod 4. A lane waits while the
  // feeder reads its macro, so the beat lands over one or two cycles.
  for (genvar i = 0; i < 4; i++) begin : g_hit
    assign rd_hit[i] = rd_valid && (rd_macro == 2'(i));
  end

  always_comb begin
    for (int j = 0; j < 4; j++)
      write_now[j] = head_valid & ~written[j] & ~rd_hit[2'(head_row[1:0] + 2'(j))];
  end

  assign lane_done = written | write_now;
  assign pop = head_valid && (lane_done == 4'hf);

  mxu_icg u_ctrl_gate (
    .clk     (clk),
    .en      (~rst_ni | push | head_valid | abuf_alloc_valid),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_ni) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      written <= '0;
      landed[0] <= '0;
      landed[1] <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push)
        tail <= ~tail;
      if (pop) begin
        head <= ~head;
        written <= '0;
      end else begin
        written <= lane_done;
      end

      // a new load job of the group restarts its count
      for (int g = 0; g < 2; g++) begin
        if (abuf_alloc_valid && abuf_alloc_group == 1'(g))
          landed[g] <= '0;
        else if (pop && head_group == 1'(g))
          landed[g] <= landed[g] + 8'd1;
      end
    end
  end

  assign abuf_landed = {landed[1], landed[0]};

  // macros
  for (genvar i = 0; i < 4; i++) begin : g_mem
    logic [1:0]  lane;
    logic [3:0]  lane_select;
    logic [63:0] wdata;

    // and-or select keeps the enable low while the staging buffer is empty
    assign lane = 2'(i) - head_row[1:0];
    assign lane_select = 4'b0001 << lane;
    assign we[i] = |(write_now & lane_select);
    assign ce[i] = we[i] | rd_hit[i];
    assign wdata = stage_data[head][64*lane +: 64];

    mxu_sram_sp256x64 u_ram (
      .clk       (clk),
      .test_en   (test_en),
      .ce        (ce[i]),
      .we        (we[i]),
      .addr      (we[i] ? {head_group, head_row} : rd_addr),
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

    // one port: never a read and a write of one macro in a cycle
    property no_collision;
      @(posedge clk) disable iff (!rst_ni) !(we[i] && rd_hit[i]);
    endproperty
    assert property (no_collision);

    // enabled only to write or for a read that the feeder takes
    property enable_used;
      @(posedge clk) disable iff (!rst_ni) ce[i] |-> (we[i] || rd_hit[i]);
    endproperty
    assert property (enable_used);
  end

  // read data select
  mxu_icg u_select_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (test_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    rd_select <= rd_macro;
  end

  assign rd_data = rdata[rd_select];

  // rows land in order, so the feeder never reads a row that is still staged
  property staged_row_not_read;
    @(posedge clk) disable iff (!rst_ni) (rd_valid && head_valid) |-> (rd_addr != {head_group, head_row});
  endproperty
  assert property (staged_row_not_read);

endmodule
