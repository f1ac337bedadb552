module mxu_feed
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_ni,
  input  logic             test_en,
  input  logic [N-1:0]     freeze,

  // k-block commands
  input  logic             kb_valid,
  output logic             kb_ready,
  input  logic             kb_wslot,
  input  logic [4:0]       kb_index,
  input  logic             kb_group,
  input  logic [1:0]       kb_sub,
  input  logic [7:0]       kb_rows,
  input  logic             kb_bank,
  input  logic             kb_first,
  input  logic             kb_last,
  input  logic [6:0]       kb_wbeats,

  // issue events
  output logic             kb_issue_done,
  output logic             kb_issue_group,
  output logic [1:0]       kb_issue_sub,
  output logic             kb_issue_last,
  output logic             kb_issue_wslot,

  // activation buffer
  input  logic [15:0]      abuf_landed,
  output logic             abuf_rd_valid,
  output logic [1:0]       abuf_rd_macro,
  output logic [7:0]       abuf_rd_addr,
  input  logic [63:0]      abuf_rd_data,

  // weight buffer
  input  logic [13:0]      wbuf_landed,
  output logic             wbuf_rd_valid,
  output logic             wbuf_rd_slot,
  output logic [7:0]       wbuf_rd_addr,
  input  logic [63:0]      wbuf_rd_data,

  // array
  output logic             array_valid,
  output logic             array_switch,
  output logic [N*8-1:0]   array_act,
  output logic             array_bank,
  output logic [6:0]       array_row,
  output logic             array_first,
  output logic             array_last,
  output logic             array_end,
  output logic [N-1:0]     array_shift_en,
  output logic [N*8-1:0]   array_shift_data
);

  localparam int DEPTH = 4;
  localparam logic [4:0] SINCE_MAX = 5'd31;

  typedef struct packed {
    logic       wslot;
    logic [4:0] index;
    logic       group;
    logic [1:0] sub;
    logic [7:0] rows;
    logic       bank;
    logic       first;
    logic       last;
    logic [6:0] wbeats;
  } command_t;

  logic     ctrl_clk;
  logic     issue_clk;
  logic     act_clk;

  command_t entry [DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] row_ptr;
  logic [2:0] weight_ptr;
  logic       push;

  command_t head;
  logic     head_valid;
  logic     head_started;
  logic [6:0] row_index;
  logic     frozen;
  logic     row_landed;
  logic     row_end;
  logic     issue;
  logic     start;
  logic     spaced;

  command_t wcmd;
  logic     wcmd_valid;
  logic     wload_busy;
  logic     shadow_ready;
  logic [4:0] since_start;
  logic     wstart;
  logic     wread_valid;
  logic [2:0] wread_row;
  logic     wread_slot;
  logic [4:0] wread_index;
  logic [6:0] wread_beats;
  logic     wread_loaded;
  logic     wcap_valid;
  logic     wcap_loaded;
  logic [2:0] wcap_row;

  logic       rd_valid;
  logic [1:0] rd_macro;
  logic [7:0] rd_addr;
  logic       rd_switch;
  logic       rd_bank;
  logic [6:0] rd_row;
  logic       rd_first;
  logic       rd_last;
  logic       rd_end;
  logic       rd_group;
  logic [1:0] rd_sub;
  logic       rd_wslot;
  logic       mid_valid;
  logic       mid_switch;
  logic       mid_bank;
  logic [6:0] mid_row;
  logic       mid_first;
  logic       mid_last;
  logic       mid_end;
  logic       mid_clk;

  // command queue
  assign kb_ready = !((write_ptr[2] != row_ptr[2]) && (write_ptr[1:0] == row_ptr[1:0]));
  assign push = kb_valid & kb_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    mxu_icg u_entry_gate (
      .clk     (clk),
      .en      (push && (write_ptr[1:0] == 2'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    // one register a command, so the queue needs no memory of several clocks
    command_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= '{wslot: kb_wslot, index: kb_index, group: kb_group, sub: kb_sub, rows: kb_rows,
                   bank: kb_bank, first: kb_first, last: kb_last, wbeats: kb_wbeats};
    end

    assign entry[i] = entry_q;
  end

  // row issue decision
  assign head = entry[row_ptr[1:0]];
  assign head_valid = row_ptr != write_ptr;
  assign frozen = |freeze;
  assign row_landed = abuf_landed[8*head.group +: 8] > {1'b0, row_index};
  assign row_end = {1'b0, row_index} == (head.rows - 8'd1);
  assign spaced = since_start >= 5'(KB_SPACING - 1);
  assign issue = head_valid & ~frozen & row_landed & (head_started | (shadow_ready & spaced));
  assign start = issue & ~head_started;

  // weight load decision
  // a load may start N cycles after the last k-block start, so that its
  // row-skewed shift begins only after that k-block's marker has left the row.
  assign wcmd = entry[weight_ptr[1:0]];
  assign wcmd_valid = weight_ptr != write_ptr;
  assign wstart = wcmd_valid & ~wload_busy & (since_start >= 5'(N - 2))
                & (wbuf_landed[7*wcmd.wslot +: 7] >= wcmd.wbeats);

  // control registers
  mxu_icg u_ctrl_gate (
    .clk     (clk),
    .en      (~rst_ni | push | head_valid | wread_valid | wcap_valid | rd_valid | mid_valid | array_valid
              | (since_start != SINCE_MAX)),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_ni) begin
      write_ptr <= '0;
      row_ptr <= '0;
      weight_ptr <= '0;
      head_started <= 1'b0;
      row_index <= '0;
      wload_busy <= 1'b0;
      shadow_ready <= 1'b0;
      since_start <= SINCE_MAX;
      wread_valid <= 1'b0;
      wread_row <= '0;
      wcap_valid <= 1'b0;
      wcap_row <= '0;
      rd_valid <= 1'b0;
      mid_valid <= 1'b0;
      array_valid <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 3'd1;

      if (issue) begin
        if (row_end) begin
          row_ptr <= row_ptr + 3'd1;
          head_started <= 1'b0;
          row_index <= '0;
        end else begin
          head_started <= 1'b1;
          row_index <= row_index + 7'd1;
        end
      end

      // every row issue loads its index, so the count runs from the issue cycle less the row index.
      // A row that issued late then holds the next k-block back until each of its rows trails the
      // same row here by the spacing, which the accumulators' read-modify-write needs
      if (issue)
        since_start <= row_index > 7'(SINCE_MAX) ? SINCE_MAX : row_index[4:0];
      else if (since_start != SINCE_MAX)
        since_start <= since_start + 5'd1;

      if (start) begin
        wload_busy <= 1'b0;
        shadow_ready <= 1'b0;
      end else begin
        if (wstart)
          wload_busy <= 1'b1;
        if (wread_valid && wread_row == 3'(N - 2))
          shadow_ready <= 1'b1;
      end

      if (wstart) begin
        weight_ptr <= weight_ptr + 3'd1;
        wread_valid <= 1'b1;
        wread_row <= '0;
        wread_slot <= wcmd.wslot;
        wread_index <= wcmd.index;
        wread_beats <= wcmd.wbeats;
      end else if (wread_valid) begin
        wread_row <= wread_row + 3'd1;
        if (wread_row == 3'(N - 1))
          wread_valid <= 1'b0;
      end

      wcap_valid <= wread_valid;
      wcap_loaded <= wread_loaded;
      wcap_row <= wread_row;
      rd_valid <= issue;
      mid_valid <= rd_valid;
      array_valid <= mid_valid;
    end
  end

  // activation read
  mxu_icg u_issue_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    rd_macro <= row_index[1:0] + head.sub;
    rd_addr <= {head.group, row_index};
    rd_switch <= ~head_started;
    rd_bank <= head.bank;
    rd_row <= row_index;
    rd_first <= head.first;
    rd_last <= head.last;
    rd_end <= row_end;
    rd_group <= head.group;
    rd_sub <= head.sub;
    rd_wslot <= head.wslot;
  end

  assign abuf_rd_valid = rd_valid;
  assign abuf_rd_macro = rd_macro;
  assign abuf_rd_addr = rd_addr;

  assign kb_issue_done = rd_valid & rd_end;
  assign kb_issue_group = rd_group;
  assign kb_issue_sub = rd_sub;
  assign kb_issue_last = rd_last;
  assign kb_issue_wslot = rd_wslot;

  // tags wait for the read data
  mxu_icg u_mid_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (test_en),
    .gclk    (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_switch <= rd_switch;
    mid_bank <= rd_bank;
    mid_row <= rd_row;
    mid_first <= rd_first;
    mid_last <= rd_last;
    mid_end <= rd_end;
  end

  // activation row into the array
  mxu_icg u_act_gate (
    .clk     (clk),
    .en      (mid_valid),
    .test_en (test_en),
    .gclk    (act_clk)
  );

  always_ff @(posedge act_clk) begin
    array_act <= abuf_rd_data;
    array_switch <= mid_switch;
    array_bank <= mid_bank;
    array_row <= mid_row;
    array_first <= mid_first;
    array_last <= mid_last;
    array_end <= mid_end;
  end

  // weight read
  // rows past the landed beats lie beyond K, so they are not read and enter
  // the array as zero weights
  assign wread_loaded = {1'b0, wread_index, wread_row} < {wread_beats, 2'b00};
  assign wbuf_rd_valid = wread_valid & wread_loaded;
  assign wbuf_rd_slot = wread_slot;
  assign wbuf_rd_addr = {wread_index, wread_row};

  // per-row holding registers and shift
  for (genvar r = 0; r < N; r++) begin : g_hold
    logic        hold_clk;
    logic        capture;
    logic [63:0] hold;
    logic [3:0]  shift_left;

    assign capture = wcap_valid && (wcap_row == 3'(r));

    mxu_icg u_hold_gate (
      .clk     (clk),
      .en      (~rst_ni | capture | (shift_left != 4'd0)),
      .test_en (test_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (!rst_ni)
        shift_left <= '0;
      else if (capture)
        shift_left <= 4'(N);
      else
        shift_left <= shift_left - 4'd1;
    end

    always_ff @(posedge hold_clk) begin
      if (capture)
        hold <= wcap_loaded ? wbuf_rd_data : 64'h0;
      else
        hold <= {8'h00, hold[63:8]};
    end

    assign array_shift_en[r] = shift_left != 4'd0;
    assign array_shift_data[8*r +: 8] = hold[7:0];
  end

  // k-block starts keep the spacing that the row-skewed weight shift needs
  property start_spacing;
    @(posedge clk) disable iff (!rst_ni) start |-> since_start >= 5'(KB_SPACING - 1);
  endproperty
  assert property (start_spacing);

  // a weight row is read only when its shift register is free
  property hold_free;
    @(posedge clk) disable iff (!rst_ni) wcap_valid |-> !array_shift_en[wcap_row];
  endproperty
  assert property (hold_free);

endmodule
