module mxu_sram_rf128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clr,
  output logic        bist_fail
);

  logic [63:0] background;
  logic        bist_skip;
  logic        bist_skip_q;
  logic        macro_re;
  logic        macro_we;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        mismatch;
  logic        bist_clk;

  assign background = bist_bg ? 64'h5555_5555_5555_5555 : 64'h0;
  assign bist_skip = bist_addr[7];

  // test port mux
  assign macro_re = bist_en ? (bist_ce & ~bist_we & ~bist_skip) : re;
  assign macro_we = bist_en ? (bist_ce & bist_we & ~bist_skip) : we;
  assign macro_raddr = bist_en ? bist_addr[6:0] : raddr;
  assign macro_waddr = bist_en ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_en ? ({64{bist_data}} ^ background) : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // sticky compare
  assign mismatch = rdata != ({64{bist_exp}} ^ background);

  mxu_icg u_bist_gate (
    .clk     (clk),
    .en      (bist_en | bist_clr),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_skip_q <= bist_en & bist_skip;
    if (bist_clr)
      bist_fail <= 1'b0;
    else if (bist_cmp && !bist_skip_q && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
