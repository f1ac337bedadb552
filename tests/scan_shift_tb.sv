`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA = 200;

  logic clk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  int max_length;
  int errors [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  logic pattern [CHAINS][$];
  logic [31:0] lfsr = 32'hACE1_2468;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  mxu dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data('0),
    .ptw_req_valid(),
    .ptw_req_ready(1'b0),
    .ptw_req_id(),
    .ptw_req_vpn(),
    .ptw_rsp_valid(1'b0),
    .ptw_rsp_id('0),
    .ptw_rsp_vpn('0),
    .ptw_rsp_ppn('0),
    .ptw_rsp_fault(1'b0),
    .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b0),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
    .m_axi_bid('0),
    .m_axi_bresp('0),
    .m_axi_arvalid(),
    .m_axi_arready(1'b0),
    .m_axi_arid(),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(),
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
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .irq()
  );

  initial begin
    int failed;
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
      if (CHAIN_LENGTH[chain] > max_length)
        max_length = CHAIN_LENGTH[chain];
    end

    // shift: new bits before each rising edge, compare before the next
    for (int shift = 0; shift < max_length + EXTRA; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain] && CHAIN_LENGTH[chain] > 0) begin
          logic expected;
          expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            errors[chain]++;
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        pattern[chain].push_back(lfsr[0]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || errors[chain] != 0 || unknown[chain] != 0)
        failed++;
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain], unknown[chain]);
    end
    $display("scan_shift %0d of %0d chains shift, limit %0d %s", CHAINS - failed, CHAINS, CHAINS,
             failed == 0 && TRACE_BROKEN == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
