#!/usr/bin/env bash
# Builds and runs the link FIFO unit test. LINK_FIFO_SOURCE and LANE_CTRL_SOURCE replace the RTL files, for a check on a bad input.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
fifo_source=${LINK_FIFO_SOURCE:-$root/rtl/dcc_link_fifo.sv}
lane_ctrl_source=${LANE_CTRL_SOURCE:-$root/rtl/dcc_lane_ctrl.sv}
build=$root/build/unit_fifo/$(basename "$fifo_source" .sv)-$(basename "$lane_ctrl_source" .sv)
mkdir -p "$build"

# kit models are compiled as they are, with their warnings off
cat > "$build/kit_waivers.vlt" <<VLT
\`verilator_config
lint_off -file "$kit/*"
VLT

verilator --binary --timing -j 4 --build-jobs 4 -Wno-SPECIFYIGN +define+FUNCTIONAL \
  --Mdir "$build/obj_dir" -o link_fifo_tb --top-module link_fifo_tb \
  "$build/kit_waivers.vlt" \
  "$root/tests/unit/link_fifo_tb.sv" \
  "$fifo_source" \
  "$lane_ctrl_source" \
  "$root/rtl/dcc_sync.sv" \
  "$root/rtl/dcc_sram_2p.sv" \
  "$root/rtl/dcc_clock_gate.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj_dir/link_fifo_tb" +verilator+seed+1 | tee "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
