#!/usr/bin/env bash
# Usage: run_reset_seeds.sh BENCH_DIR [SEEDS] [DESIGN]
# Runs the bench's reset_edges test from random power-up states with seeds 1 to SEEDS (default 32), on the
# bench that the sign-off command built in BENCH_DIR (OUT/bench of 'signoff run ... --only design,bench'),
# at the clk_core period of DESIGN (default design.json).
set -uo pipefail

cd "$(dirname "$0")/../.."
bench="${1:-}/obj/bench"
seeds=${2:-32}
design=${3:-design.json}
period=$(python3 -c 'import json, sys
clocks = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"]
print("%g" % float(clocks[0]["period_ns"]))' "$design") || period=""
if [[ -z "$period" ]]; then
  echo "no clk_core period in $design"
  echo "0 passed, 1 failed"
  exit 1
fi
if [[ ! -x "$bench" ]]; then
  echo "no bench executable at $bench"
  echo "0 passed, 1 failed"
  exit 1
fi
log_dir=build/reset_seeds/$(basename "$(dirname "$(realpath "$1")")")_$period
mkdir -p "$log_dir"

passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
  log=$log_dir/seed$seed.log
  timeout 120 "$bench" +test=reset_edges +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=$period > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed: $(grep -m1 -E 'BENCH FAIL|%Error|Assertion' "$log" || tail -1 "$log")"
  fi
done
echo "$passed of $seeds seeds passed, $failed failed, clk_core at $period ns"
[[ $failed -eq 0 ]]
