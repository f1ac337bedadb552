Assertions only: the data clock of an array row and the clock of a load-order entry run only while
their registers take new data. Synthesis reads no assertion, so the netlist does not change.

--- a/rtl/mxu_array.sv
+++ b/rtl/mxu_array.sv
@@ -166,6 +166,21 @@
       freeze[r] |-> !row_start && !switch_seen && busy_count == 4'd0)
       else $error("row %0d frozen with work in it", r);
 
+    // The data clock of a row runs only while its registers take new data: from the cycle a
+    // valid row reaches it (r cycles after in_valid) until that row and its switch marker have
+    // left its last column (N + 1 cycles later). The tag line's valid bits, which do not pass
+    // through the skew lines, give that window: tag_valid[d-1] is in_valid of d cycles ago.
+    logic data_window;
+    if (r == 0) begin : g_window0
+      assign data_window = in_valid | (|tag_valid[N:0]);
+    end else begin : g_window
+      assign data_window = |tag_valid[r+N:r-1];
+    end
+
+    assert property (@(posedge clk) disable iff (!rst_ni)
+      (row_start | switch_seen | (busy_count != 4'd0)) & ~freeze[r] |-> data_window)
+      else $error("row %0d data clock enabled with no data in the row", r);
+
     for (genvar c = 0; c < N; c++) begin : g_col
       mxu_pe u_pe (
         .clk        (data_clk),
--- a/rtl/mxu_tlb_order.sv
+++ b/rtl/mxu_tlb_order.sv
@@ -99,6 +99,18 @@
       .gclk    (entry_clk)
     );
 
+    // The entry's clock runs only while its registers take new data: in the cycle it is
+    // allocated, and while it holds a lookup that a resolve, a wake or its pop will still change.
+    // The pointers tell which entries hold a lookup: the count entries from head on.
+    logic [INDEX_W-1:0] entry_offset;
+    logic               entry_held;
+    assign entry_offset = INDEX_W'(e) - head;
+    assign entry_held = (INDEX_W+1)'(entry_offset) < count;
+
+    assert property (@(posedge clk) disable iff (!rst_ni)
+      entry_alloc || busy_q |-> entry_alloc || entry_held)
+      else $error("entry %0d clock enabled with no lookup in it", e);
+
     always_ff @(posedge entry_clk) begin
       if (!rst_ni) begin
         busy_q <= 1'b0;
