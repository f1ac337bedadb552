`timescale 1ns/1ps

module freeze_monitor (
  input logic clk,
  input logic frozen
);

  realtime start_ns = -1.0;
  realtime end_ns = -1.0;
  int intervals = 0;
  int cycles = 0;
  logic counting;
  int events;
  logic [31:0] addresses;

  // first interval of the fault flag
  always @(frozen) begin
    if (frozen === 1'b1) begin
      intervals++;
      if (intervals == 1)
        start_ns = $realtime;
    end else if (intervals == 1 && end_ns < 0.0) begin
      end_ns = $realtime;
    end
  end

  // sampled before the edge, so a cycle counts when the flag was high during it
  assign counting = frozen === 1'b1 && intervals == 1;

  always @(posedge clk)
    if (counting)
      cycles++;

  port_events u_port_events (
    .clk       (clk),
    .counting  (counting),
    .events    (events),
    .addresses (addresses)
  );

  final begin
    if (start_ns >= 0.0 && end_ns > start_ns) begin
      $display("FIGURE freeze_start_ns %.3f", start_ns);
      $display("FIGURE freeze_end_ns %.3f", end_ns);
      $display("FIGURE freeze_cycles %0d", cycles);
      $display("FIGURE freeze_intervals %0d", intervals);
      $display("FIGURE freeze_port_events %0d", events);
      $display("FIGURE freeze_port_addresses %0h", addresses);
    end else begin
      $display("freeze_monitor: the fault flag was never high for a whole interval");
    end
  end

endmodule

bind mxu_fault freeze_monitor u_freeze_monitor (
  .clk    (clk),
  .frozen (freeze[0])
);
