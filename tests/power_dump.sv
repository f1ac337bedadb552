`timescale 1ns/1ps

module power_dump;

  string file;
  real start_ns;
  real end_ns;

  // nets of the netlist's top only, over the window that the bench reported in a first run
  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("window_start_ns=%f", start_ns)
        && $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, mxu_tb.dut);
      #(end_ns - start_ns);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule

bind mxu_tb power_dump u_power_dump ();
