#!/usr/bin/env bash
# Usage: run_scan_shift.sh NETLIST CHAIN_TABLE [CHAIN_ORDER]
# NETLIST is a flat gate-level netlist of dcc_chip, or a flow database (.odb) to write one from.
# CHAIN_ORDER defaults to scan_chain_order.txt beside CHAIN_TABLE. BUILD_DIR may be overridden.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/scan"
build="${BUILD_DIR:-$root/build/scan_shift}"
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"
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
for file in "$netlist" "$table" "$order" "$root/tests/unit/sg13g2_slgcp_1_model.sv" \
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -f "$file" ]] || fail "$file not found"
done
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build"

if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  SCAN_DB="$netlist" SCAN_NETLIST="$build/dcc_chip_scan.v" timeout 300 \
    openroad -no_init -no_splash -threads 1 -exit "$here/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { tail -20 "$build/write_netlist.log"; fail "no netlist written from $netlist"; }
  netlist="$build/dcc_chip_scan.v"
fi

# CELL MODELS
# The Liberty functions give every cell but the clock gates, which come from the unit tests' model.
timeout 300 yosys -q -l "$build/cells.log" \
  -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
  -p "write_verilog -noattr $build/cells.v" > /dev/null 2>&1 || { tail -20 "$build/cells.log"; fail "no cell models"; }

# CHAIN PLAN
python3 "$here/scan_plan.py" plan "$netlist" "$table" "$order" "$build/plan" > "$build/plan.log" 2>&1 \
  || { cat "$build/plan.log"; fail "no chain plan"; }

# BUILD
timeout 1200 verilator --binary --timing -j 2 --threads 1 \
  --timescale 1ns/1ps --top-module scan_shift_tb \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL \
  --Mdir "$build/obj_dir" -o scan_shift_tb \
  "$build/cells.v" \
  "$root/tests/unit/sg13g2_slgcp_1_model.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$netlist" \
  "$here/scan_shift_tb.sv" \
  > "$build/build.log" 2>&1 || { grep -E "%Error" "$build/build.log" | head -20; fail "build failed or timed out"; }

# SHIFT
# The second run starts from random flop contents, which a two-state simulator shows in place of X.
timeout 300 "$build/obj_dir/scan_shift_tb" +plan="$build/plan.txt" +seed=1 \
  +verilator+rand+reset+0 > "$build/run_zero.log" 2>&1 || true
timeout 300 "$build/obj_dir/scan_shift_tb" +plan="$build/plan.txt" +seed=2 \
  +verilator+rand+reset+2 +verilator+seed+7 > "$build/run_random.log" 2>&1 || true

python3 "$here/scan_plan.py" report "$build/plan" zero,random "$build/run_zero.log" "$build/run_random.log"
