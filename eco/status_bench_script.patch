--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -27,7 +27,7 @@
   assign GCLK = CLK & enable;
 endmodule
 EOF
-verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
+verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style +define+MXU_SYNC_MODEL \
   --top-module mxu_tb -Irtl -Itb --Mdir "$BUILD_DIR/obj" -o mxu_tb \
   "$BUILD_DIR/cells.sv" $BENCH_RTL_FILES $BENCH_FILES > "$BUILD_DIR/build.log" 2>&1
 if [ $? -ne 0 ]; then
