#!/usr/bin/env bash
# NETLIST names the gate-level netlist to check (default: the synthesized one), DESIGN the design file whose
# clk_core period it runs at (default: design.json), SRAM_NAME the kit's SRAM macro of the level (default: the
# 1024x32) and BUILD_DIR the build folder (default: build/xcheck).
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
netlist="${NETLIST:-$root/build/flow/dcc_chip/1_synth.v}"
build="${BUILD_DIR:-$root/build/xcheck}"
sram="${SRAM_NAME:-RM_IHPSG13_2P_1024x32_c2_bm_bist}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"

period=$(python3 -c 'import json, sys
clocks = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"]
print("%g" % float(clocks[0]["period_ns"]))' "${DESIGN:-$root/design.json}") || {
  echo "no clk_core period in ${DESIGN:-$root/design.json}"
  echo "0 passed, 1 failed"
  exit 1
}

for file in "$netlist" "$kit/sg13g2_sram/verilog/$sram.v"; do
  if [[ ! -f "$file" ]]; then
    echo "$file not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

iverilog -g2012 -DFUNCTIONAL -o "$build/reset_x.vvp" -s reset_x_tb \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/$sram.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" "$root/tests/xcheck/reset_x_tb.v" > "$build/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$build/build.log" | tail -20
  echo "0 passed, 1 failed"
  exit 1
}

echo "clk_core at $period ns, SRAM model $sram"
vvp -n "$build/reset_x.vvp" +period_ns="$period" | tee "$build/run.log"
grep -qx "1 passed, 0 failed" "$build/run.log"
