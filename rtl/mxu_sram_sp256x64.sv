module mxu_sram_sp256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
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
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        mismatch;
  logic        bist_clk;

  assign background = bist_bg ? 64'h5555_5555_5555_5555 : 64'h0;

  // test port mux
  assign macro_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? ({64{bist_data}} ^ background) : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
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
    if (bist_clr)
      bist_fail <= 1'b0;
    else if (bist_cmp && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
