#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/bench}
JOBS=${JOBS:-4}
TESTS=${TESTS:-"workload shapes faults slots late_fault registers reset_engine reset_host tap idle frozen
  review_cases"}
PERIOD_NS=${PERIOD_NS:-0.666}

if [ -z "${BENCH_RTL_FILES:-}" ]; then
  BENCH_RTL_FILES="rtl/mxu_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/mxu_pkg.sv') $(ls tb/macros/*.v tb/macros/*.sv 2>/dev/null)"
fi
BENCH_FILES="tb/mxu_tb_axi_memory.sv tb/mxu_tb_walker.sv tb/mxu_tb_ahb_master.sv tb/mxu_tb_tap_driver.sv
  tb/mxu_tb_desc_driver.sv tb/mxu_tb.sv"

mkdir -p "$BUILD_DIR"

# the clock gate cell comes from the kit, whose own model the build cannot take
cat > "$BUILD_DIR/cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module mxu_tb -Irtl -Itb --Mdir "$BUILD_DIR/obj" -o mxu_tb \
  "$BUILD_DIR/cells.sv" $BENCH_RTL_FILES $BENCH_FILES > "$BUILD_DIR/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$BUILD_DIR/build.log"
  echo "bench build failed"
  exit 1
fi

status=0
for test in $TESTS; do
  start=$(date +%s.%N)
  "$BUILD_DIR/obj/mxu_tb" +test="$test" +period_ns="$PERIOD_NS" > "$BUILD_DIR/$test.log" 2>&1
  end=$(date +%s.%N)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$BUILD_DIR/$test.log" | grep -v '^ *$' | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$BUILD_DIR/$test.log"; then
    verdict="BENCH FAIL"
    status=1
  fi
  printf "%-14s %-10s %6.1f s\n" "$test" "$verdict" "$(echo "$end - $start" | bc)"
  grep '^FIGURE' "$BUILD_DIR/$test.log" | sed 's/^/    /'
done
exit $status
