#!/usr/bin/env bash
# Usage: run_scan_shift.sh NETLIST CHAIN_TABLE [CHAIN_ORDER]
# NETLIST is a flat gate-level netlist of dcc_chip, or a flow database (.odb) to write one from.
# CHAIN_ORDER defaults to scan_chain_order.txt beside CHAIN_TABLE. BUILD_DIR may be overridden, and SRAM_NAME
# names the kit's SRAM macro of the level (default: the 1024x32).
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/scan"
build="${BUILD_DIR:-$root/build/scan_shift}"
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"
sram="${SRAM_NAME:-RM_IHPSG13_2P_1024x32_c2_bm_bist}"
export TMPDIR=/tmp

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# INPUTS
[[ $# -eq 2 || $# -eq 3 ]] || fail "usage: $0 NETLIST CHAIN_TABLE [CHAIN_ORDER]"
netlist="$(realpath -m "$1")"
table="$(realpath -m "$2")"
order="$(realpath -m "${3:-$(dirname "$2")/scan_chain_order.txt}")"
for file in "$netlist" "$table" "$order" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/$sram.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -f "$file" ]] || fail "$file not found"
done
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build"
rm -f "$build"/run_*.log "$build/scan_shift.vvp"

if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  SCAN_DB="$netlist" SCAN_NETLIST="$build/dcc_chip_scan.v" timeout 300 \
    openroad -no_init -no_splash -threads 1 -exit "$here/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { tail -20 "$build/write_netlist.log"; fail "no netlist written from $netlist"; }
  netlist="$build/dcc_chip_scan.v"
fi

# CELL MODELS AND CHAIN PLAN
python3 "$here/scan_plan.py" cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$build/sg13g2_stdcell_flop_delay.v" \
  > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; fail "no cell models"; }
python3 "$here/scan_plan.py" plan "$netlist" "$table" "$order" "$build/plan" "$build/start_state.vh" \
  > "$build/plan.log" 2>&1 || { cat "$build/plan.log"; fail "no chain plan"; }

# BUILD
# Icarus warns about every ifnone path of the kit's specify blocks, which it ignores without -gspecify,
# and about every force of the start-state include, so only errors are shown.
timeout 600 iverilog -g2012 -DFUNCTIONAL -I "$build" -s scan_shift_tb -o "$build/scan_shift.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$build/sg13g2_stdcell_flop_delay.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/$sram.v" \
  "$netlist" \
  "$here/scan_shift_tb.sv" \
  > "$build/build.log" 2>&1 || { grep -m 20 -i "error" "$build/build.log" || true; fail "build failed or timed out"; }

# SHIFT
# Two runs side by side, then the third.
shift_run() {
  timeout 900 vvp -n "$build/scan_shift.vvp" +plan="$build/plan.txt" +start="$1" +seed="$2" \
    > "$build/run_$1.log" 2>&1 || true
}
shift_run zero 1 &
shift_run random 2 &
wait
shift_run X 3

python3 "$here/scan_plan.py" report "$build/plan" zero,random,X \
  "$build/run_zero.log" "$build/run_random.log" "$build/run_X.log"
