--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4D58_0108;
   localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_0001;
   localparam int N = 8;
+  localparam int MBIST_CYCLES = 5127;
 
   localparam int TILE_FREE = 0;
   localparam int TILE_PLACED = 1;
--- a/tb/mxu_tb_tap_driver.sv
+++ b/tb/mxu_tb_tap_driver.sv
@@ -10,6 +10,9 @@
   real half_period = 10.0;
   bit running = 1'b1;
   int errors = 0;
+  realtime rise_ns = 0;
+  realtime capture_ns = 0;
+  realtime update_ns = 0;
 
   initial begin
     tck = 1'b0;
@@ -19,6 +22,8 @@
       #(half_period);
       if (running || tck)
         tck = ~tck;
+      if (tck)
+        rise_ns = $realtime;
     end
   end
 
@@ -65,15 +70,23 @@
 
   task automatic shift_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
     bit sampled;
-    data_out = '0;
     step(1'b1, 1'b0, sampled);
+    scan_dr(length, data_in, data_out);
+  endtask
+
+  // from Select-DR-Scan back to Run-Test/Idle
+  task automatic scan_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
+    bit sampled;
+    data_out = '0;
     step(1'b0, 1'b0, sampled);
     step(1'b0, 1'b0, sampled);
+    capture_ns = $realtime;
     for (int i = 0; i < length; i++) begin
       step(i == length - 1, data_in[i], sampled);
       data_out[i] = sampled;
     end
     step(1'b1, 1'b0, sampled);
+    update_ns = $realtime;
     step(1'b0, 1'b0, sampled);
   endtask
 
--- a/tb/mxu_tb_tests.svh
+++ b/tb/mxu_tb_tests.svh
@@ -967,18 +967,52 @@
     wait_done(8'h83, 20000);
   endtask
 
+  // MBIST status polls until done
+  task automatic mbist_poll(input realtime started, input logic [23:0] expected, input int limit,
+                            input bit data_only, input string what, output int polls);
+    logic [23:0] status;
+    bit [63:0] data;
+    realtime earliest;
+    earliest = started + MBIST_CYCLES * clk_period;
+    polls = 0;
+    do begin
+      if (data_only) begin
+        u_tap.shift_dr(24, 64'h0, data);
+        status = data[23:0];
+      end else
+        mbist_status(status);
+      polls++;
+      if (status[0] && u_tap.capture_ns < earliest)
+        fail($sformatf("%s: done captured at %.1f ns, the run cannot end before %.1f ns", what,
+                       u_tap.capture_ns, earliest));
+      if (status[0] && status != expected)
+        fail($sformatf("%s: status %h with done, the finished run gives %h", what, status, expected));
+      if (!status[0] && status != 0)
+        fail($sformatf("%s: status %h without done", what, status));
+    end while (!status[0] && polls < limit);
+    if (!status[0])
+      fail($sformatf("%s: done still 0 after %0d status reads", what, polls));
+  endtask
+
   // TAP and MBIST
   task automatic test_tap();
     logic [31:0] idcode;
     logic [23:0] mbist;
+    logic [23:0] result;
     bit [3:0] captured;
     bit [63:0] received;
     bit [63:0] pattern;
     int polls;
     int accepted_before;
     int accepted_at_read;
+    int run_tck;
+    int read_tck;
+    realtime started;
+    realtime read_begin;
+    realtime first_gap;
+    realtime last_gap;
     bit [3:0] bypass_codes [3] = '{4'b1111, 4'b0000, 4'b0010};
-    watchdog_cycles = 400000;
+    watchdog_cycles = 500000;
     u_memory.latency = 30;
 
     u_tap.reset_by_tms();
@@ -1029,6 +1063,7 @@
 
     // MBIST through the TAP, with a tile waiting
     mbist_start();
+    started = u_tap.update_ns;
     place_plain(8'h91, "m4k12");
     accepted_before = u_desc.accepted;
     submit(8'h91);
@@ -1041,10 +1076,19 @@
       polls++;
       if (!mbist[0] && accepted_at_read != accepted_before)
         fail("descriptor accepted while MBIST runs");
+      if (mbist[0] && u_tap.capture_ns < started + MBIST_CYCLES * clk_period)
+        fail($sformatf("MBIST done captured %.1f ns after the start", u_tap.capture_ns - started));
+      if (!mbist[0] && mbist != 0)
+        fail($sformatf("MBIST status %h without done", mbist));
     end while (!mbist[0] && polls < 400);
+    read_begin = $realtime;
+    mbist_status(result);
+    read_tck = int'(($realtime - read_begin) / (2.0 * u_tap.half_period));
     if (!mbist[0])
       fail("MBIST never finished");
-    else if (!mbist[1] || mbist[23:2] != 0) begin
+    else if (result != mbist)
+      fail($sformatf("MBIST status %h at the first done, %h on the next read", mbist, result));
+    if (mbist[0] && (!result[1] || result[23:2] != 0)) begin
       string groups [5] = '{"u_tlb.g_way", "u_abuf.g_mem", "u_wbuf.g_mem", "u_acc.g_mem", "u_fault.g_mem"};
       int sizes [5] = '{4, 4, 2, 8, 4};
       string names;
@@ -1054,16 +1098,99 @@
       index = 2;
       foreach (groups[g])
         for (int i = 0; i < sizes[g]; i++) begin
-          if (mbist[index])
+          if (result[index])
             names = {names, $sformatf(" %s[%0d].u_ram.u_macro", groups[g], i)};
           index++;
         end
       fail($sformatf("MBIST fails:%s%s (status %h)", names,
-                     !mbist[1] && $countones(mbist[23:2]) == 1 ? " only" : "", mbist));
+                     !result[1] && $countones(result[23:2]) == 1 ? " only" : "", result));
     end
     $display("tap: MBIST done after %0d status reads", polls);
     wait_done(8'h91, 20000);
 
+    // status reads swept across the end of a run
+    // the first read of each run captures within one poll period before the end, and the offset
+    // moves that capture by one tck per run
+    run_tck = int'(MBIST_CYCLES * clk_period / (2.0 * u_tap.half_period));
+    first_gap = 1.0e9;
+    last_gap = 0.0;
+    for (int offset = 0; offset < read_tck; offset++) begin
+      mbist_start();
+      started = u_tap.update_ns;
+      u_tap.idle(run_tck - read_tck - 16 + offset);
+      mbist_poll(started, result, 4, 1'b0, $sformatf("sweep offset %0d", offset), polls);
+      if (polls < 2)
+        fail($sformatf("sweep offset %0d: done on the first read, which should come before the end", offset));
+      if (u_tap.capture_ns - started < first_gap)
+        first_gap = u_tap.capture_ns - started;
+      if (u_tap.capture_ns - started > last_gap)
+        last_gap = u_tap.capture_ns - started;
+    end
+    $display("tap: sweep of %0d offsets, done first read %.1f to %.1f ns after the start", read_tck,
+             first_gap, last_gap);
+
+    // a second start part way through a run
+    mbist_start();
+    u_tap.idle(run_tck / 2);
+    mbist_start();
+    started = u_tap.update_ns;
+    mbist_poll(started, result, 8, 1'b0, "restart", polls);
+
+    // Test-Logic-Reset stops a run
+    mbist_start();
+    started = u_tap.update_ns;
+    u_tap.idle(run_tck / 2);
+    u_tap.reset_by_tms();
+    do begin
+      mbist_status(mbist);
+      if (mbist != 0)
+        fail($sformatf("status %h after Test-Logic-Reset stopped the run", mbist));
+    end while (u_tap.capture_ns < started + MBIST_CYCLES * clk_period + 2 * read_tck * 2.0 * u_tap.half_period);
+    mbist_start();
+    started = u_tap.update_ns;
+    u_tap.idle(run_tck - read_tck);
+    mbist_poll(started, result, 4, 1'b0, "run after a stop", polls);
+
+    // rst_n alone with TCK stopped between the first sample of done and the load
+    // desc_ready rises one clk cycle after done, and TCK stops after the second edge that sees
+    // done because the synchronizer may resolve the first one late
+    mbist_start();
+    u_tap.shift_ir(4'b1001, captured);
+    if (desc_ready)
+      fail("desc_ready high while MBIST runs");
+    wait (desc_ready);
+    if (u_tap.rise_ns > $realtime - clk_period)
+      @(posedge tck);
+    else
+      repeat (2)
+        @(posedge tck);
+    u_tap.running = 1'b0;
+    #40;
+    engine_reset(8);
+    wait_cycles(10);
+    u_tap.tms = 1'b1;
+    u_tap.running = 1'b1;
+    u_tap.scan_dr(24, 64'h0, received);
+    if (received[23:0] != 0 && received[23:0] != result)
+      fail($sformatf("status %h right after rst_n with TCK stopped, the finished run gives %h", received[23:0],
+                     result));
+    mbist_status(mbist);
+    if (mbist != 0 && mbist != result)
+      fail($sformatf("status %h after rst_n with TCK stopped, the finished run gives %h", mbist, result));
+
+    // MBIST with test_mode high
+    // test_mode also opens the TAP's shift gates, which then take one more shift in Exit1, so the
+    // start and the instruction go in with test_mode low and the polls are data scans alone
+    mbist_start();
+    started = u_tap.update_ns;
+    u_tap.shift_ir(4'b1001, captured);
+    test_mode = 1'b1;
+    mbist_poll(started, result, 12, 1'b1, "test_mode high", polls);
+    test_mode = 1'b0;
+    mbist_status(mbist);
+    if (mbist != result)
+      fail($sformatf("status %h after the run with test_mode high, the finished run gives %h", mbist, result));
+
     // trst_n stops a run
     mbist_start();
     u_tap.idle(20);
