`timescale 1ns/1ps

module power_dump;

  string file;
  real start_ns;
  real end_ns;
  logic counting = 1'b0;
  int events;
  logic [31:0] addresses;

  // nets of the netlist's top only, over the window that the bench reported in a first run
  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("window_start_ns=%f", start_ns)
        && $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, mxu_tb.dut);
      $display("FIGURE dump_start_ns %.3f", $realtime);
      #(end_ns - start_ns);
      $dumpoff;
      $dumpflush;
      $display("FIGURE dump_end_ns %.3f", $realtime);
    end
  end

  // port handshakes on the clk edges that close a cycle of the window
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns + 0.1);
      counting = 1'b1;
      #(end_ns - start_ns);
      counting = 1'b0;
    end
  end

  port_events u_port_events (
    .clk       (mxu_tb.clk),
    .counting  (counting),
    .events    (events),
    .addresses (addresses)
  );

  final
    if (file != "") begin
      $display("FIGURE window_port_events %0d", events);
      $display("FIGURE window_port_addresses %0h", addresses);
    end

endmodule

bind mxu_tb power_dump u_power_dump ();
