--- a/rtl/mxu_mbist.sv
+++ b/rtl/mxu_mbist.sv
@@ -279,12 +279,17 @@
   );
 
   always_ff @(posedge result_clk) begin
-    if (!rst_ni || start) begin
+    if (!rst_ni || start)
       done <= 1'b0;
-      pass <= 1'b0;
-      fail <= '0;
-    end else begin
+    else if (phase == PhaseFinish)
       done <= 1'b1;
+  end
+
+  // The word changes only on the edge that sets done and is kept through an engine reset and a
+  // start, so the tap may load it while its synchronized done still stands. The enables are
+  // written out because the clock gate is open in test mode.
+  always_ff @(posedge result_clk) begin
+    if (rst_ni && !start && phase == PhaseFinish) begin
       pass <= !(|bist_fail);
       fail <= bist_fail;
     end
--- a/rtl/mxu_sync.sv
+++ b/rtl/mxu_sync.sv
@@ -9,6 +9,32 @@
 
   logic [W-1:0] meta;
 
+`ifdef MXU_SYNC_MODEL
+  // Simulation model of a first stage that goes metastable. A bit whose input has just changed
+  // resolves to its old value when its noise bit is set, and takes the new one an edge later.
+  logic [W-1:0] late;
+  logic [W-1:0] resolve_old;
+  logic [31:0]  noise = 32'h6D2B_79F5;
+
+  always_ff @(posedge clk)
+    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
+
+  for (genvar i = 0; i < W; i++) begin : g_bit
+    assign resolve_old[i] = d[i] != meta[i] && !late[i] && noise[(5 * i) % 32];
+  end
+
+  always_ff @(posedge clk or negedge rst_ni) begin
+    if (!rst_ni) begin
+      meta <= '0;
+      q <= '0;
+      late <= '0;
+    end else begin
+      meta <= (meta & resolve_old) | (d & ~resolve_old);
+      q <= meta;
+      late <= resolve_old;
+    end
+  end
+`else
   always_ff @(posedge clk or negedge rst_ni) begin
     if (!rst_ni) begin
       meta <= '0;
@@ -18,5 +44,6 @@
       q <= meta;
     end
   end
+`endif
 
 endmodule
--- a/rtl/mxu_tap.sv
+++ b/rtl/mxu_tap.sv
@@ -107,20 +107,57 @@
   logic        select_status;
   logic        select_control;
   logic [31:0] dr_shift;
-  logic [23:0] status_sync;
   logic        dr_shift_clk;
 
   assign select_idcode = instruction == InstrIdcode;
   assign select_status = instruction == InstrMbistStatus;
   assign select_control = instruction == InstrMbistCtrl;
 
-  mxu_sync #(.W(24)) u_status_sync (
+  // mbist status
+  // The engine holds its result word from the edge that sets done until the next run sets it
+  // again, so the word is loaded beside the synchronized done and read from one register rank.
+  logic        start_event;
+  logic        done_sync;
+  logic        status_pending;
+  logic [23:0] status;
+
+  assign start_event = state == UpdateDr && select_control && dr_shift[0];
+
+  mxu_sync u_done_sync (
     .clk    (tck),
     .rst_ni (trst_n),
-    .d      ({mbist_fail, mbist_pass, mbist_done}),
-    .q      (status_sync)
+    .d      (mbist_done),
+    .q      (done_sync)
   );
 
+  // A started run clears done in the engine, but the old done can still stand in the
+  // synchronizer for two edges, so nothing is loaded until it has been seen low.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n)
+      status_pending <= 1'b0;
+    else if (state == TestLogicReset)
+      status_pending <= 1'b0;
+    else if (start_event)
+      status_pending <= 1'b1;
+    else if (!done_sync)
+      status_pending <= 1'b0;
+  end
+
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n)
+      status <= '0;
+    else if (state == TestLogicReset || start_event || !done_sync)
+      status <= '0;
+    else if (!status[0] && !status_pending && !mbist_start_req)
+      status <= {mbist_fail, mbist_pass, 1'b1};
+  end
+
+  // status check
+  always_ff @(posedge tck) begin
+    if (trst_n && status[0])
+      status_matches_result: assert (status[23:1] == {mbist_fail, mbist_pass});
+  end
+
   mxu_icg u_dr_shift_gate (
     .clk     (tck),
     .en      (state == CaptureDr || state == ShiftDr),
@@ -133,7 +170,7 @@
       if (select_idcode)
         dr_shift <= IdcodeValue;
       else if (select_status)
-        dr_shift <= {8'd0, status_sync};
+        dr_shift <= {8'd0, status};
       else
         dr_shift <= '0;
     end else if (select_idcode) begin
@@ -146,11 +183,8 @@
   end
 
   // mbist start handshake
-  logic start_event;
   logic start_ack_sync;
 
-  assign start_event = state == UpdateDr && select_control && dr_shift[0];
-
   mxu_sync u_start_ack_sync (
     .clk    (tck),
     .rst_ni (trst_n),
