#!/usr/bin/env bash
# Lane unit test: builds tests/unit/lane_tb.sv with Verilator and runs it.
# RTL_DIR and BUILD_DIR may be overridden to run the testbench against a scratch copy of the RTL.
# The kit's sg13g2_slgcp_1 model cannot be simulated by Verilator (its delayed nets are only driven by
# timing checks), so GATE_MODEL names a behavioural latch-and-AND model of the cell.
set -euo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
RTL_DIR="${RTL_DIR:-$ROOT/rtl}"
BUILD_DIR="${BUILD_DIR:-$ROOT/build/unit_lane}"
GATE_MODEL="${GATE_MODEL:-$ROOT/tests/unit/sg13g2_slgcp_1_model.sv}"

if [[ ! -f "$GATE_MODEL" ]]; then
  echo "clock gate model $GATE_MODEL not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$BUILD_DIR"

verilator --binary --timing -j 4 \
  --timescale 1ns/1ps \
  --top-module lane_tb \
  --Mdir "$BUILD_DIR/obj_dir" \
  -o lane_tb \
  "$GATE_MODEL" \
  "$RTL_DIR/dcc_sync.sv" \
  "$RTL_DIR/dcc_clock_gate.sv" \
  "$RTL_DIR/dcc_decode_8b10b.sv" \
  "$RTL_DIR/dcc_link_rx.sv" \
  "$RTL_DIR/dcc_deframer.sv" \
  "$RTL_DIR/dcc_lane.sv" \
  "$ROOT/tests/unit/lane_tb.sv" \
  > "$BUILD_DIR/build.log" 2>&1 || {
    cat "$BUILD_DIR/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

status=0
"$BUILD_DIR/obj_dir/lane_tb" +verilator+quiet > "$BUILD_DIR/run.log" 2>&1 || status=$?
cat "$BUILD_DIR/run.log"

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD_DIR/run.log" | tail -n 1 || true)"
if [[ -z "$summary" ]]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
if [[ "$status" -ne 0 || "${summary#* passed, }" != "0 failed" ]]; then
  exit 1
fi
