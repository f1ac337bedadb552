#!/usr/bin/env bash
# Runs a bench test twice: once for the window that it reports in its FIGURE lines, then again
# with that window passed to the harness. Usage: run_window.sh TEST LOG SIMULATOR_COMMAND...
set -u

test=$1
log=$2
shift 2

figure() {
  awk -v key="$1" '$1 == "FIGURE" && $2 == key { value = $3 } END { print value }' "$2"
}

"$@" +test="$test" > "$log.first" 2>&1
start=$(figure "${test}_start_ns" "$log.first")
end=$(figure "${test}_end_ns" "$log.first")
if [ -z "$start" ] || [ -z "$end" ]; then
  tail -5 "$log.first"
  echo "$test: the bench reported no window"
  exit 1
fi

"$@" +test="$test" +window_start_ns="$start" +window_end_ns="$end" > "$log" 2>&1
if [ "$(figure "${test}_start_ns" "$log")" != "$start" ] || [ "$(figure "${test}_end_ns" "$log")" != "$end" ]; then
  echo "$test: the second run reported another window than $start to $end ns"
  exit 1
fi
grep -q '^BENCH PASS' "$log" || echo "$test: the bench itself failed, see $log"
exit 0
