#!/usr/bin/env bash
# Runs a bench test twice: once for the window that it reports in its FIGURE lines, then again
# with that window passed to the harness. Usage: run_window.sh TEST LOG SIMULATOR_COMMAND...
# FIRST_RUN gives another command for the first run and WINDOW the name of its window figures,
# for a window that only the RTL can report. The two runs must then show the same port handshakes.
set -u

test=$1
log=$2
shift 2
window=${WINDOW:-$test}

figure() {
  awk -v key="$1" '$1 == "FIGURE" && $2 == key { value = $3 } END { print value }' "$2"
}

if [ -n "${FIRST_RUN:-}" ]; then
  $FIRST_RUN +test="$test" > "$log.first" 2>&1
else
  "$@" +test="$test" > "$log.first" 2>&1
fi
start=$(figure "${window}_start_ns" "$log.first")
end=$(figure "${window}_end_ns" "$log.first")
if [ -z "$start" ] || [ -z "$end" ]; then
  tail -5 "$log.first"
  echo "$test: the first run reported no $window window"
  exit 1
fi

"$@" +test="$test" +window_start_ns="$start" +window_end_ns="$end" > "$log" 2>&1
for key in "${test}_start_ns" "${test}_end_ns"; do
  if [ "$(figure "$key" "$log")" != "$(figure "$key" "$log.first")" ]; then
    echo "$test: the second run reported $key $(figure "$key" "$log"), the first $(figure "$key" "$log.first")"
    exit 1
  fi
done
if [ -n "${FIRST_RUN:-}" ]; then
  for key in port_events port_addresses; do
    first=$(figure "${window}_$key" "$log.first")
    second=$(figure "window_$key" "$log")
    if [ -z "$first" ] || [ "$first" != "$second" ]; then
      echo "$test: $key over the $window window differ, ${first:-none} in the first run, ${second:-none} in the second"
      exit 1
    fi
  done
fi
grep -q '^BENCH PASS' "$log" || echo "$test: the bench itself failed, see $log"
exit 0
