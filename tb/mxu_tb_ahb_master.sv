`timescale 1ns/1ps

module mxu_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  int errors = 0;
  int transfers = 0;

  // inputs change a little after the edge, so no flop can take them at the edge itself
  real drive_delay = 0.1;

  // tasks wait on this event, so they judge the values seen at the edge and not those after it
  event sampled;
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;

  always @(posedge hclk) begin
    sampled_hreadyout = hreadyout;
    sampled_hresp = hresp;
    sampled_hrdata = hrdata;
    -> sampled;
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ahb: %s", $time, message);
  endtask

  // drives in the current cycle, so the caller must sit just after a rising hclk edge
  task automatic transfer_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    bit first_error;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'd2;
    do @(sampled); while (!sampled_hreadyout);
    #(drive_delay);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (write)
      hwdata = wdata;
    first_error = 1'b0;
    forever begin
      @(sampled);
      if (sampled_hreadyout)
        break;
      if (sampled_hresp)
        first_error = 1'b1;
    end
    rdata = sampled_hrdata;
    error = sampled_hresp;
    if (error && !first_error)
      fail($sformatf("ERROR response at %h without its first cycle", addr));
    if (!error && first_error)
      fail($sformatf("ERROR response at %h dropped in its second cycle", addr));
    transfers++;
  endtask

  task automatic write_now(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer_now(1'b1, addr, data, unused, error);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    @(sampled);
    #(drive_delay);
    write_now(addr, data, error);
    if (error)
      fail($sformatf("write of %h answered with ERROR", addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    @(sampled);
    #(drive_delay);
    transfer_now(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("read of %h answered with ERROR", addr));
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    @(sampled);
    #(drive_delay);
    transfer_now(write, addr, wdata, rdata, error);
  endtask

endmodule
