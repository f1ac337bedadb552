`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  real  clk_period = 0.666;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;

  logic tdo;
  logic desc_ready;
  logic ptw_req_valid;
  logic m_axi_awvalid;
  logic m_axi_wvalid;
  logic m_axi_bready;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end
  always #1.25 hclk = ~hclk;
  always #10 tck = ~tck;

  mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data('0),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(1'b1),
    .ptw_req_id(),
    .ptw_req_vpn(),
    .ptw_rsp_valid(1'b0),
    .ptw_rsp_id('0),
    .ptw_rsp_vpn('0),
    .ptw_rsp_ppn('0),
    .ptw_rsp_fault(1'b0),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b1),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid('0),
    .m_axi_bresp('0),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b1),
    .m_axi_arid(),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid('0),
    .m_axi_rdata('0),
    .m_axi_rresp('0),
    .m_axi_rlast(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(),
    .ahb_hresp(ahb_hresp),
    .irq(irq)
  );

  logic [10:0] controls;
  assign controls = {tdo, desc_ready, ptw_req_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid,
                     m_axi_rready, ahb_hreadyout, ahb_hresp, irq};
  string names [11] = '{"tdo", "desc_ready", "ptw_req_valid", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
                        "m_axi_arvalid", "m_axi_rready", "ahb_hreadyout", "ahb_hresp", "irq"};
  int unknown [11];
  bit checking = 1'b0;

  // sampled on the fastest clock, so every domain's outputs are seen
  always @(negedge clk)
    if (checking)
      for (int i = 0; i < 11; i++)
        if ($isunknown(controls[10 - i]))
          unknown[i]++;

  initial begin
    int failed;
    string kind = "rtl";
    void'($value$plusargs("kind=%s", kind));
    for (int i = 0; i < 11; i++)
      unknown[i] = 0;

    // every domain in reset, clocks running
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge tck);
    checking = 1'b1;

    // release, each on its own clock
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(negedge tck);
    trst_n <= 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    failed = 0;
    for (int i = 0; i < 11; i++) begin
      if (unknown[i] != 0) begin
        failed++;
        $display("  %s unknown on %0d samples", names[i], unknown[i]);
      end
    end
    $display("xcheck_%s %0d of 11 control outputs unknown in or after reset, limit 0 %s", kind, failed, failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
