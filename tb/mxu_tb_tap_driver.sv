`timescale 1ns/1ps

module mxu_tb_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  real half_period = 10.0;
  bit running = 1'b1;
  int errors = 0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    forever begin
      #(half_period);
      if (running || tck)
        tck = ~tck;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t tap: %s", $time, message);
  endtask

  task automatic step(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic idle(input int count);
    bit unused;
    repeat (count)
      step(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    bit unused;
    repeat (5)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input bit [3:0] instruction, output bit [3:0] captured);
    bit sampled;
    step(1'b1, 1'b0, sampled);
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], sampled);
      captured[i] = sampled;
    end
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  task automatic shift_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit sampled;
    data_out = '0;
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

endmodule
