#!/usr/bin/env bash
# Usage: run_reset_seeds.sh BENCH_DIR [SEEDS]
# Runs the bench's reset_edges test from random power-up states with seeds 1 to SEEDS (default 32), on the
# bench that the sign-off command built in BENCH_DIR (OUT/bench of 'signoff run ... --only design,bench').
set -uo pipefail

cd "$(dirname "$0")/../.."
bench="${1:-}/obj/bench"
seeds=${2:-32}
if [[ ! -x "$bench" ]]; then
  echo "no bench executable at $bench"
  echo "0 passed, 1 failed"
  exit 1
fi
log_dir=build/reset_seeds
mkdir -p "$log_dir"

passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
  log=$log_dir/seed$seed.log
  timeout 120 "$bench" +test=reset_edges +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=10 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed: $(grep -m1 -E 'BENCH FAIL|%Error|Assertion' "$log" || tail -1 "$log")"
  fi
done
echo "$passed of $seeds seeds passed, $failed failed"
[[ $failed -eq 0 ]]
