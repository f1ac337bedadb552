module mxu_array
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_ni,
  input  logic             test_en,
  input  logic [N-1:0]     freeze,
  input  logic             in_valid,
  input  logic             in_switch,
  input  logic [N*8-1:0]   in_act,
  input  logic             in_bank,
  input  logic [6:0]       in_row,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_end,
  input  logic [N-1:0]     shift_en,
  input  logic [N*8-1:0]   shift_data,
  output logic             out_valid,
  output logic             out_bank,
  output logic [6:0]       out_row,
  output logic             out_first,
  output logic             out_last,
  output logic             out_end,
  output logic [N*32-1:0]  out_sum
);

  localparam int TAG_W = 11;
  localparam int TAG_DEPTH = ARRAY_LATENCY;

  // the bottom row starts every column at minus the offsets its PEs add
  localparam logic [31:0] PSUM_START = 32'(-(N * 32768));

  logic pipe_clk;
  logic pipe_busy;

  // tag delay line
  logic [TAG_W-1:0] tag_line [TAG_DEPTH];
  logic [TAG_DEPTH-1:0] tag_valid;

  // input skew
  logic [7:0] act_skew [N][N+1];
  logic       switch_skew [N][N];
  logic       valid_skew [N][N];

  // output deskew
  logic [31:0] sum_deskew [N][N];

  // pe mesh
  logic [7:0]  act_link [N][N+1];
  logic        switch_link [N][N+1];
  logic [31:0] psum_link [N+1][N];
  logic [7:0]  shadow_link [N][N+1];

  assign pipe_busy = in_valid | (|tag_valid);

  mxu_icg u_pipe_gate (
    .clk     (clk),
    .en      (pipe_busy | ~rst_ni),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_ni)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], in_valid};
  end

  always_ff @(posedge pipe_clk) begin
    tag_line[0] <= {in_bank, in_row, in_first, in_last, in_end};
    for (int k = 1; k < TAG_DEPTH; k++)
      tag_line[k] <= tag_line[k-1];
  end

  assign out_valid = tag_valid[TAG_DEPTH-1];
  assign {out_bank, out_row, out_first, out_last, out_end} = tag_line[TAG_DEPTH-1];

  // skew lines
  // the switch marker runs one cycle ahead of its activation, so a PE takes
  // the new weight at the edge after the last product of the old k-block.
  // The feeder holds its switch flag between rows, so the marker is taken
  // only with a valid row and stays one cycle wide.
  for (genvar r = 0; r < N; r++) begin : g_skew
    assign act_skew[r][0] = in_act[8*r +: 8];
    assign switch_skew[r][0] = in_switch & in_valid;
    assign valid_skew[r][0] = in_valid;

    for (genvar k = 1; k <= r + 1; k++) begin : g_act
      always_ff @(posedge pipe_clk) begin
        act_skew[r][k] <= act_skew[r][k-1];
      end
    end

    for (genvar k = 1; k <= r; k++) begin : g_marker
      always_ff @(posedge pipe_clk) begin
        if (!rst_ni) begin
          switch_skew[r][k] <= 1'b0;
          valid_skew[r][k] <= 1'b0;
        end else begin
          switch_skew[r][k] <= switch_skew[r][k-1];
          valid_skew[r][k] <= valid_skew[r][k-1];
        end
      end
    end
  end

  // rows
  for (genvar r = 0; r < N; r++) begin : g_row
    logic       data_clk;
    logic       shadow_clk;
    logic       active_clk;
    logic [3:0] busy_count;
    logic       row_start;
    logic       switch_seen;

    assign row_start = valid_skew[r][r];
    assign act_link[r][0] = act_skew[r][r+1];
    assign switch_link[r][0] = switch_skew[r][r];
    assign shadow_link[r][N] = shift_data[8*r +: 8];

    always_comb begin
      switch_seen = 1'b0;
      for (int c = 0; c < N; c++)
        switch_seen = switch_seen | switch_link[r][c];
    end

    // row clock gates
    // the data clock also runs while a marker is in the row, so every
    // switch_q is cleared before the gate closes
    mxu_icg u_data_gate (
      .clk     (clk),
      .en      ((row_start | switch_seen | (busy_count != 4'd0) | ~rst_ni) & ~freeze[r]),
      .test_en (test_en),
      .gclk    (data_clk)
    );

    mxu_icg u_active_gate (
      .clk     (clk),
      .en      (switch_seen & ~freeze[r]),
      .test_en (test_en),
      .gclk    (active_clk)
    );

    // the shadow chain is not frozen, so a weight shift already under way
    // completes and the feeder never has to restart one.
    mxu_icg u_shadow_gate (
      .clk     (clk),
      .en      (shift_en[r]),
      .test_en (test_en),
      .gclk    (shadow_clk)
    );

    // activity window of the row
    always_ff @(posedge data_clk) begin
      if (!rst_ni)
        busy_count <= '0;
      else if (row_start)
        busy_count <= 4'(N + 1);
      else if (busy_count != 4'd0)
        busy_count <= busy_count - 4'd1;
    end

    // a frozen row holds no row and no marker, so its stopped clocks lose nothing
    assert property (@(posedge clk) disable iff (!rst_ni)
      freeze[r] |-> !row_start && !switch_seen && busy_count == 4'd0)
      else $error("row %0d frozen with work in it", r);

    // The data clock of a row runs only while its registers take new data: from the cycle a
    // valid row reaches it (r cycles after in_valid) until that row and its switch marker have
    // left its last column (N + 1 cycles later). The tag line's valid bits, which do not pass
    // through the skew lines, give that window: tag_valid[d-1] is in_valid of d cycles ago.
    logic data_window;
    if (r == 0) begin : g_window0
      assign data_window = in_valid | (|tag_valid[N:0]);
    end else begin : g_window
      assign data_window = |tag_valid[r+N:r-1];
    end

    assert property (@(posedge clk) disable iff (!rst_ni)
      (row_start | switch_seen | (busy_count != 4'd0)) & ~freeze[r] |-> data_window)
      else $error("row %0d data clock enabled with no data in the row", r);

    for (genvar c = 0; c < N; c++) begin : g_col
      mxu_pe u_pe (
        .clk        (data_clk),
        .shadow_clk (shadow_clk),
        .active_clk (active_clk),
        .rst_ni     (rst_ni),
        .act_in     (act_link[r][c]),
        .switch_in  (switch_link[r][c]),
        .psum_in    (psum_link[r][c]),
        .shadow_in  (shadow_link[r][c+1]),
        .act_out    (act_link[r][c+1]),
        .switch_out (switch_link[r][c+1]),
        .psum_out   (psum_link[r+1][c]),
        .shadow_out (shadow_link[r][c])
      );
    end
  end

  // deskew and output
  for (genvar c = 0; c < N; c++) begin : g_deskew
    assign psum_link[0][c] = PSUM_START;
    assign sum_deskew[c][0] = psum_link[N][c];

    for (genvar k = 1; k < N - c; k++) begin : g_stage
      always_ff @(posedge pipe_clk) begin
        sum_deskew[c][k] <= sum_deskew[c][k-1];
      end
    end

    assign out_sum[32*c +: 32] = sum_deskew[c][N-1-c];
  end

endmodule
