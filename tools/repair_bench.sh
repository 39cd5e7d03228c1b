#!/bin/bash
set -euo pipefail
out=$REPAIR_DIR
mkdir -p "$out"

# FILE LIST
printf '%s\n' $RTL $MACROS "$CELLS" "$GATES" $BENCH > "$out/bench.f"

# RUNS
# A run passes when poppy exits 0 and the bench's last verdict line is BENCH
# PASS, so a crash that prints nothing fails too.
failed=0
for test in $TESTS; do
  log=$out/$test.log
  if poppy sim -f "$out/bench.f" --top u3a_repair_tb --timescale 1ns/1ps --threads 1 \
       +test=$test +period_ns=$PERIOD_NS > "$log" 2>&1 \
     && ! grep -q '^BENCH FAIL' "$log" && [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "$test: BENCH PASS"
  else
    echo "$test: BENCH FAIL ($log)"
    grep -m2 '^BENCH FAIL\|rror' "$log" || tail -4 "$log"
    failed=1
  fi
done
exit $failed
