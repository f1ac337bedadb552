module mxu_acc
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_ni,
  input  logic             test_en,
  input  logic [N-1:0]     freeze,

  // sums from the array
  input  logic             in_valid,
  input  logic             in_bank,
  input  logic [6:0]       in_row,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_end,
  input  logic [N*32-1:0]  in_sum,

  // progress events
  output logic             acc_row_valid,
  output logic             acc_row_bank,
  output logic [6:0]       acc_row_idx,
  output logic             acc_row_last,
  output logic             kb_retire,
  output logic             kb_retire_bank,
  output logic             kb_retire_last,

  // external port
  input  logic             acc_probe_bank,
  input  logic [6:0]       acc_probe_row,
  output logic             acc_probe_hit,
  input  logic             acc_xrd_valid,
  input  logic             acc_xrd_window,
  input  logic             acc_xrd_bank,
  input  logic [6:0]       acc_xrd_row,
  output logic             acc_xrd_rvalid,
  output logic [255:0]     acc_xrd_rdata,
  input  logic             acc_xwr_valid,
  input  logic             acc_xwr_bank,
  input  logic [6:0]       acc_xwr_row,
  input  logic [255:0]     acc_xwr_data,

  // memory test
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_bg,
  input  logic             bist_cmp,
  input  logic             bist_exp,
  input  logic             bist_clr,
  output logic [7:0]       bist_fail
);

  logic ctrl_clk;
  logic read_clk;
  logic add_clk;
  logic write_clk;
  logic xrd_clk;

  // pipeline tags
  logic       read_valid;
  logic       read_bank;
  logic [6:0] read_row;
  logic       read_first;
  logic       read_last;
  logic       read_end;
  logic       add_valid;
  logic       add_bank;
  logic [6:0] add_row;
  logic       add_last;
  logic       add_end;
  logic       write_valid;
  logic       write_bank;
  logic [6:0] write_row;
  logic       write_last;
  logic       write_end;
  logic       compute_we;

  // pipeline data
  logic [255:0] read_sum;
  logic [255:0] add_old;
  logic [255:0] add_new;
  logic [255:0] write_sum;

  logic         xrd_pending;
  logic         xrd_bank_q;
  logic [255:0] rdata;

  localparam int WINDOW = 4;

  // window of final sums
  logic [WINDOW-1:0] window_valid;
  logic              window_bank [WINDOW];
  logic [6:0]        window_row [WINDOW];
  logic [255:0]      window_sum [WINDOW];
  logic [1:0]        window_wr;
  logic              window_push;
  logic [WINDOW-1:0] probe_match;
  logic [WINDOW-1:0] read_match;
  logic              window_read;
  logic              window_pending;
  logic [255:0]      window_data;
  logic [255:0]      window_data_q;
  logic [WINDOW-1:0] window_pending_write;
  logic              window_forward;
  logic              evict_we;
  logic              evict_bank;
  logic [6:0]        evict_row;
  logic [255:0]      evict_sum;

  assign compute_we = write_valid & ~freeze[N-1];
  assign window_push = compute_we & write_last;
  // A final row goes into the window alone and is written into the bank only when a later final
  // row takes its entry before the row was read. An external bank read of a row still held this
  // way is answered from the window, with the macro left disabled.
  assign window_forward = acc_xrd_valid & ~acc_xrd_window & ((read_match & window_pending_write) != '0);
  assign window_read = acc_xrd_valid & (acc_xrd_window | window_forward);
  assign evict_bank = window_bank[window_wr];
  assign evict_row = window_row[window_wr];
  assign evict_sum = window_sum[window_wr];
  assign evict_we = window_push & window_pending_write[window_wr]
                    & ~(acc_xwr_valid & acc_xwr_bank == evict_bank);

  mxu_icg u_ctrl_gate (
    .clk     (clk),
    .en      (~rst_ni | in_valid | read_valid | add_valid | write_valid | acc_xrd_valid | xrd_pending | acc_xrd_rvalid
              | window_pending),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_ni) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      xrd_pending <= 1'b0;
      acc_xrd_rvalid <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      read_valid <= in_valid;
      add_valid <= read_valid;
      write_valid <= add_valid;
      xrd_pending <= acc_xrd_valid;
      acc_xrd_rvalid <= xrd_pending;
      window_pending <= window_read;
    end
  end

  // read stage
  mxu_icg u_read_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank <= in_bank;
    read_row <= in_row;
    read_first <= in_first;
    read_last <= in_last;
    read_end <= in_end;
    read_sum <= in_sum;
  end

  // add stage
  // a first k-block adds nothing: its macros were not read, so their stale
  // output is masked here.
  mxu_icg u_add_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (test_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_bank <= read_bank;
    add_row <= read_row;
    add_last <= read_last;
    add_end <= read_end;
    add_new <= read_sum;
    add_old <= read_first ? '0 : rdata;
  end

  // write stage
  mxu_icg u_write_gate (
    .clk     (clk),
    .en      (add_valid),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= add_bank;
    write_row <= add_row;
    write_last <= add_last;
    write_end <= add_end;
    for (int c = 0; c < N; c++)
      write_sum[32*c +: 32] <= add_old[32*c +: 32] + add_new[32*c +: 32];
  end

  // events
  assign acc_row_valid = compute_we;
  assign acc_row_bank = write_bank;
  assign acc_row_idx = write_row;
  assign acc_row_last = write_last;
  assign kb_retire = compute_we & write_end;
  assign kb_retire_bank = write_bank;
  assign kb_retire_last = write_last;

  // macros, bank b in 4b..4b+3, macro i holds lanes 2i and 2i+1
  for (genvar i = 0; i < 8; i++) begin : g_mem
    localparam logic BANK = 1'(i / 4);
    localparam int PART = i % 4;

    logic       compute_re;
    logic       extern_sel;
    logic       extern_re;
    logic       evict_wr;
    logic       compute_wr;
    logic       extern_wr;
    logic       re;
    logic       we;
    logic [63:0] macro_rdata;

    assign compute_re = in_valid & ~in_first & (in_bank == BANK);
    // the read address follows the request alone, since a forwarded read leaves the macro disabled
    assign extern_sel = acc_xrd_valid & ~acc_xrd_window & (acc_xrd_bank == BANK);
    assign extern_re = extern_sel & ~window_forward;
    assign compute_wr = compute_we & ~write_last & (write_bank == BANK);
    assign extern_wr = acc_xwr_valid & (acc_xwr_bank == BANK);
    assign evict_wr = evict_we & (evict_bank == BANK);
    assign re = compute_re | extern_re;
    assign we = compute_wr | extern_wr | evict_wr;

    mxu_sram_rf128x64 u_ram (
      .clk       (clk),
      .test_en   (test_en),
      .re        (re),
      .raddr     (extern_sel ? acc_xrd_row : in_row),
      .rdata     (macro_rdata),
      .we        (we),
      .waddr     (extern_wr ? acc_xwr_row : write_last ? evict_row : write_row),
      .wdata     (extern_wr ? acc_xwr_data[64*PART +: 64]
                  : write_last ? evict_sum[64*PART +: 64] : write_sum[64*PART +: 64]),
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

    if (i < 4) begin : g_lanes
      assign rdata[64*PART +: 64] = read_bank ? g_mem[i+4].macro_rdata : macro_rdata;
    end

    // the external port and the array never share a bank
    property read_exclusive;
      @(posedge clk) disable iff (!rst_ni) !(compute_re && extern_re);
    endproperty
    assert property (read_exclusive);

    property write_exclusive;
      @(posedge clk) disable iff (!rst_ni) !(compute_wr && extern_wr) && !(evict_wr && (compute_wr || extern_wr));
    endproperty
    assert property (write_exclusive);
  end

  // window of final sums
  // a probe answers two cycles ahead of the read that selects the data, so the two entries
  // the next pushes overwrite never count as hits
  logic window_control_clk;
  logic window_data_clk;

  mxu_icg u_window_control_gate (
    .clk     (clk),
    .en      (~rst_ni | compute_we | acc_xwr_valid | bist_en | window_read),
    .test_en (test_en),
    .gclk    (window_control_clk)
  );

  always_ff @(posedge window_control_clk) begin
    if (!rst_ni) begin
      window_valid <= '0;
      window_pending_write <= '0;
      window_wr <= '0;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (window_push && window_wr == 2'(e)) begin
          window_valid[e] <= 1'b1;
          window_pending_write[e] <= 1'b1;
        end else if (bist_en
                     || (compute_we && window_bank[e] == write_bank && window_row[e] == write_row)
                     || (acc_xwr_valid && window_bank[e] == acc_xwr_bank && window_row[e] == acc_xwr_row)) begin
          window_valid[e] <= 1'b0;
          window_pending_write[e] <= 1'b0;
        end else if ((window_read && read_match[e])
                     || (acc_xwr_valid && window_bank[e] == acc_xwr_bank)) begin
          // a row is read once per tile, and an external write means its bank holds a new tile
          window_pending_write[e] <= 1'b0;
        end
      end
      if (window_push) begin
        window_wr <= window_wr + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_window
    logic         entry_bank_q;
    logic [6:0]   entry_row_q;
    logic [255:0] entry_sum_q;
    logic         entry_clk;

    assign window_bank[e] = entry_bank_q;
    assign window_row[e] = entry_row_q;
    assign window_sum[e] = entry_sum_q;
    assign probe_match[e] = window_valid[e] && window_wr != 2'(e) && window_wr + 2'd1 != 2'(e)
                            && entry_bank_q == acc_probe_bank && entry_row_q == acc_probe_row;
    assign read_match[e] = window_valid[e] && entry_bank_q == acc_xrd_bank && entry_row_q == acc_xrd_row;

    mxu_icg u_entry_gate (
      .clk     (clk),
      .en      (window_push && window_wr == 2'(e)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bank_q <= write_bank;
      entry_row_q <= write_row;
      entry_sum_q <= write_sum;
    end
  end

  assign acc_probe_hit = probe_match != '0;

  always_comb begin
    window_data = '0;
    for (int e = 0; e < WINDOW; e++)
      window_data = window_data | ({256{read_match[e]}} & window_sum[e]);
  end

  mxu_icg u_window_data_gate (
    .clk     (clk),
    .en      (window_read),
    .test_en (test_en),
    .gclk    (window_data_clk)
  );

  always_ff @(posedge window_data_clk) begin
    window_data_q <= window_data;
  end

  property window_single;
    @(posedge clk) disable iff (!rst_ni) window_read |-> $onehot(read_match);
  endproperty
  assert property (window_single);

  // the freeze comes after the drain, so it never holds back a partial sum
  assert property (@(posedge clk) disable iff (!rst_ni) freeze[N-1] |-> !write_valid)
    else $error("partial sum at the write stage while frozen");

  // external read data
  mxu_icg u_xrd_gate (
    .clk     (clk),
    .en      (xrd_pending),
    .test_en (test_en),
    .gclk    (xrd_clk)
  );

  always_ff @(posedge xrd_clk) begin
    if (window_pending)
      acc_xrd_rdata <= window_data_q;
    else
      acc_xrd_rdata <= xrd_bank_q ? {g_mem[7].macro_rdata, g_mem[6].macro_rdata, g_mem[5].macro_rdata, g_mem[4].macro_rdata}
                                  : {g_mem[3].macro_rdata, g_mem[2].macro_rdata, g_mem[1].macro_rdata, g_mem[0].macro_rdata};
  end

  always_ff @(posedge ctrl_clk) begin
    if (acc_xrd_valid)
      xrd_bank_q <= acc_xrd_bank;
  end

endmodule
