--- a/constraints/mxu_common.sdc
+++ b/constraints/mxu_common.sdc
@@ -74,8 +74,9 @@
 set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
 
-# clk and tck are asynchronous. The MBIST start and result cross by a handshake, bounded the
-# same way.
+# clk and tck are asynchronous. The MBIST start crosses by a handshake. The result word changes
+# only with done, and the TAP's status register loads it once the synchronized done is high, so
+# each path is bounded the same way.
 set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
 set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
