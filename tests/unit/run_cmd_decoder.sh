#!/usr/bin/env bash
# Builds and runs the command decoder unit test. An optional directory argument supplies
# replacement copies of the RTL files below (same names), for checking the test on a bad input.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_cmd
replacements=${1:-}
mkdir -p "$build"

sources=()
for name in dcc_cmd_decoder.sv dcc_event_counter.sv dcc_high_water.sv dcc_clock_gate.sv dcc_sync.sv; do
  if [ -n "$replacements" ] && [ -f "$replacements/$name" ]; then
    sources+=("$replacements/$name")
  else
    sources+=("$root/rtl/$name")
  fi
done

rm -rf "$build/obj"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module cmd_decoder_tb -Mdir "$build/obj" \
  "${sources[@]}" \
  "$root/tests/unit/sg13g2_slgcp_1_model.sv" \
  "$root/tests/unit/cmd_decoder_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

status=0
"$build/obj/Vcmd_decoder_tb" > "$build/run.log" 2>&1 || status=$?
grep -E '^FAIL|Assertion|%Error' "$build/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
failed=$(echo "$summary" | awk '{print $3}')
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  exit 1
fi
