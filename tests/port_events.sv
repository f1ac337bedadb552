`timescale 1ns/1ps

module port_events (
  input logic        clk,
  input logic        counting,
  output int         events,
  output logic [31:0] addresses
);

  initial begin
    events = 0;
    addresses = '0;
  end

  // handshakes at the ports, by the bench's own signals
  always @(posedge clk) begin
    if (counting) begin
      events += int'(mxu_tb.m_axi_arvalid === 1'b1 && mxu_tb.m_axi_arready === 1'b1);
      events += int'(mxu_tb.m_axi_rvalid === 1'b1 && mxu_tb.m_axi_rready === 1'b1);
      events += int'(mxu_tb.m_axi_awvalid === 1'b1 && mxu_tb.m_axi_awready === 1'b1);
      events += int'(mxu_tb.m_axi_wvalid === 1'b1 && mxu_tb.m_axi_wready === 1'b1);
      events += int'(mxu_tb.ptw_req_valid === 1'b1 && mxu_tb.ptw_req_ready === 1'b1);
      events += int'(mxu_tb.desc_valid === 1'b1 && mxu_tb.desc_ready === 1'b1);
      if (mxu_tb.m_axi_arvalid === 1'b1 && mxu_tb.m_axi_arready === 1'b1)
        addresses += 32'(mxu_tb.m_axi_araddr);
    end
  end

endmodule
