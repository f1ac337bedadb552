module mxu_abuf (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  // load side
  input  logic         abuf_wr_valid,
  output logic         abuf_wr_ready,
  output logic         abuf_staged,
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

  localparam int STAGES = 4;

  logic ctrl_clk;
  logic select_clk;

  // staging buffer
  logic [255:0] stage_data [STAGES];
  logic         stage_group [STAGES];
  logic [6:0]   stage_row [STAGES];
  logic [3:0]   written [STAGES];
  logic [2:0]   count;
  logic [1:0]   head;
  logic [1:0]   next;
  logic [1:0]   tail;
  logic         push;
  logic         pop_head;
  logic         pop_next;

  logic         head_valid;
  logic [6:0]   head_row;
  logic         head_group;
  logic         next_valid;
  logic [6:0]   next_row;
  logic         next_group;
  logic [3:0]   head_write;
  logic [3:0]   next_write;
  logic [3:0]   head_done;
  logic [3:0]   next_done;
  logic [7:0]   landed [2];

  logic [3:0]   we;
  logic [3:0]   head_we;
  logic [3:0]   next_we;
  logic [3:0]   rd_hit;
  logic [63:0]  rdata [4];
  logic [1:0]   rd_select;

  assign abuf_wr_ready = count != 3'(STAGES);
  assign push = abuf_wr_valid & abuf_wr_ready;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage_clk;

    mxu_icg u_stage_gate (
      .clk     (clk),
      .en      (push && (tail == 2'(s))),
      .test_en (test_en),
      .gclk    (stage_clk)
    );

    // one register set a stage, so the staging needs no memory of several clocks
    logic [255:0] data_q;
    logic         group_q;
    logic [6:0]   row_q;

    always_ff @(posedge stage_clk) begin
      data_q <= abuf_wr_data;
      group_q <= abuf_wr_group;
      row_q <= abuf_wr_row;
    end

    assign stage_data[s] = data_q;
    assign stage_group[s] = group_q;
    assign stage_row[s] = row_q;
  end

  assign next = head + 2'd1;
  assign head_valid = count != 3'd0;
  // a staged row is counted in landed only when it is written
  assign abuf_staged = head_valid;
  assign head_row = stage_row[head];
  assign head_group = stage_group[head];
  assign next_valid = count > 3'd1 && {next_group, next_row} != {head_group, head_row};
  assign next_row = stage_row[next];
  assign next_group = stage_group[next];

  // lane writes
  // lane j of a row goes to macro (row + j) mod 4. A lane waits while the
  // feeder reads its macro. The second staged beat takes the macros that
  // the head leaves free, so rows land at up to four in five cycles while
  // the feeder reads right behind them.
  for (genvar i = 0; i < 4; i++) begin : g_hit
    assign rd_hit[i] = rd_valid && (rd_macro == 2'(i));
  end

  always_comb begin
    head_we = '0;
    next_we = '0;
    for (int j = 0; j < 4; j++) begin
      head_write[j] = head_valid & ~written[head][j] & ~rd_hit[2'(head_row[1:0] + 2'(j))];
      if (head_write[j])
        head_we[2'(head_row[1:0] + 2'(j))] = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      next_write[j] = next_valid & ~written[next][j] & ~rd_hit[2'(next_row[1:0] + 2'(j))]
                    & ~head_we[2'(next_row[1:0] + 2'(j))];
      if (next_write[j])
        next_we[2'(next_row[1:0] + 2'(j))] = 1'b1;
    end
  end

  assign we = head_we | next_we;
  assign head_done = written[head] | head_write;
  assign next_done = written[next] | next_write;
  assign pop_head = head_valid && (head_done == 4'hf);
  assign pop_next = pop_head && next_valid && (next_done == 4'hf);

  mxu_icg u_ctrl_gate (
    .clk     (clk),
    .en      (~rst_ni | push | head_valid | abuf_alloc_valid),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_ni) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      for (int s = 0; s < STAGES; s++)
        written[s] <= '0;
      landed[0] <= '0;
      landed[1] <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop_head) - 3'(pop_next);
      if (push)
        tail <= tail + 2'd1;
      head <= head + 2'(pop_head) + 2'(pop_next);
      written[head] <= pop_head ? 4'h0 : head_done;
      if (count > 3'd1)
        written[next] <= pop_next ? 4'h0 : next_done;

      // a new load job of the group restarts its count
      for (int g = 0; g < 2; g++) begin
        if (abuf_alloc_valid && abuf_alloc_group == 1'(g))
          landed[g] <= '0;
        else
          landed[g] <= landed[g] + 8'(pop_head && head_group == 1'(g)) + 8'(pop_next && next_group == 1'(g));
      end
    end
  end

  assign abuf_landed = {landed[1], landed[0]};

  // macros
  for (genvar i = 0; i < 4; i++) begin : g_mem
    logic [1:0]  head_lane;
    logic [1:0]  next_lane;
    logic [63:0] wdata;
    logic [7:0]  waddr;
    logic        ce;

    assign head_lane = 2'(i) - head_row[1:0];
    assign next_lane = 2'(i) - next_row[1:0];
    assign wdata = head_we[i] ? stage_data[head][64*head_lane +: 64] : stage_data[next][64*next_lane +: 64];
    assign waddr = head_we[i] ? {head_group, head_row} : {next_group, next_row};
    assign ce = we[i] | rd_hit[i];

    mxu_sram_sp256x64 u_ram (
      .clk       (clk),
      .test_en   (test_en),
      .ce        (ce),
      .we        (we[i]),
      .addr      (we[i] ? waddr : rd_addr),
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

    // one staged beat writes a macro at a time
    property one_writer;
      @(posedge clk) disable iff (!rst_ni) !(head_we[i] && next_we[i]);
    endproperty
    assert property (one_writer);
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
