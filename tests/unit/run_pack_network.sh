#!/bin/sh
# PACK_NETWORK_SOURCE replaces rtl/dcc_pack_network.sv, for a check on a bad input.
set -u
cd "$(dirname "$0")/../.."
source=${PACK_NETWORK_SOURCE:-rtl/dcc_pack_network.sv}
build=build/unit_pack
status=0
for width in 4 5 6 7 8; do
  dir=$build/width$width
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 -Wall --timescale 1ns/1ps -GNET_WIDTH=$width --top-module pack_network_tb \
      --Mdir "$dir" -o pack_network_tb "$source" tests/unit/pack_network_tb.sv > "$dir/build.log" 2>&1; then
    echo "NET_WIDTH $width: build failed, see $dir/build.log"
    status=1
    continue
  fi
  echo "NET_WIDTH $width:"
  if ! "$dir/pack_network_tb"; then
    status=1
  fi
done
exit $status
