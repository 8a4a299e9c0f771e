#!/usr/bin/env bash
# Usage: compare_traces.sh [--bad-input PATCH] [--reference-from FOLDER] REFERENCE_DESIGN CANDIDATE_DESIGN [BUILD_DIR]
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
here=$root/tests/trace
helper="python3 $here/port_trace.py"
build_jobs=${TRACE_BUILD_JOBS:-4}
run_jobs=${TRACE_RUN_JOBS:-8}
run_timeout=${TRACE_RUN_TIMEOUT:-120}
build_timeout=${TRACE_BUILD_TIMEOUT:-1800}

bad_input=""
reference_from=""
while [[ ${1:-} == --bad-input || ${1:-} == --reference-from ]]; do
  case $1 in
    --bad-input) bad_input=${2:-} ;;
    --reference-from) reference_from=${2:-} ;;
  esac
  shift 2
done
if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: $0 [--bad-input PATCH] [--reference-from FOLDER] REFERENCE_DESIGN CANDIDATE_DESIGN [BUILD_DIR]"
  echo "traces: 0 passed, 1 failed"
  exit 1
fi
reference_design=$1
candidate_design=$2
build=${3:-build/trace}
label=traces
if [[ -n $bad_input ]]; then
  label="bad input"
  [[ $# -lt 3 ]] && build=build/trace_bad_input
fi
build=$(realpath -m "$build")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

give_up() {
  echo "FAIL: ${1//FAIL: /}"
  echo "$label: 0 passed, 1 failed"
  exit 1
}

for tool in verilator make python3 timeout prlimit patch; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
for file in "$kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -f $file ]] || give_up "kit SRAM model $file not found"
done
rm -rf "$build"
mkdir -p "$build"

# BAD INPUT
# The candidate's sources are copied, the patch is applied to the copy and the copy becomes the candidate.
delayed_port=""
if [[ -n $bad_input ]]; then
  [[ -f $bad_input ]] || give_up "no patch $bad_input"
  delayed_port=$(sed -n 's/^Delayed port: *\([A-Za-z_0-9]*\).*/\1/p' "$bad_input" | head -1)
  [[ -n $delayed_port ]] || give_up "$bad_input names no 'Delayed port:'"
  source=$($helper relocate "$candidate_design" "$build/src" "$build/design.json") || give_up "$source"
  cp -r "$source" "$build/src" || give_up "copy of $source"
  patch -d "$build/src" -p1 --no-backup-if-mismatch < "$bad_input" > "$build/patch.log" 2>&1 \
    || give_up "$bad_input does not apply to $source: $(tail -3 "$build/patch.log")"
  echo "bad input: $bad_input on a copy of $source, delayed port $delayed_port"
  candidate_design=$build/design.json
fi

# BUILD PLANS
for side in reference candidate; do
  design=$reference_design
  [[ $side == candidate ]] && design=$candidate_design
  message=$($helper plan "$design" "$candidate_design" "$build/$side") || give_up "$side: $message"
done
period=$(cat "$build/candidate/period.txt")
echo "reference $reference_design, candidate $candidate_design, clk_core at $period ns"

# REFERENCE FROM AN EARLIER COMPARISON
# Its plan must equal this one, and its bench must have been built and run.
sides=(reference candidate)
if [[ -n $reference_from ]]; then
  reference_from=$(realpath -m "$reference_from")
  for file in sources.txt includes.txt top.txt period.txt runs.txt; do
    cmp -s "$build/reference/$file" "$reference_from/$file" || give_up "$reference_from/$file differs from this plan's"
  done
  [[ -x $reference_from/obj/bench ]] || give_up "$reference_from has no built bench"
  while IFS=$'\t' read -r name plusargs; do
    [[ -f $reference_from/runs/$name.rc && -f $reference_from/runs/$name.log ]] \
      || give_up "$reference_from has no run $name"
  done < "$build/candidate/runs.txt"
  rm -rf "$build/reference"
  ln -s "$reference_from" "$build/reference"
  sides=(candidate)
  echo "reference bench and runs taken from $reference_from"
fi

# BENCH BUILDS
# The sign-off tool's command lines, with the cell models and the port trace of this folder in place of its own.
build_bench() {
  local folder=$build/$1
  local includes=() sources=()
  mapfile -t sources < "$folder/sources.txt"
  mapfile -t includes < "$folder/includes.txt"
  timeout "$build_timeout" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" --cc --main --exe \
    --prefix Vbench --top-module "$(cat "$folder/top.txt")" -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 "${includes[@]/#/-I}" \
    "$kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/tests/power/pad_models.sv" "$root/tests/unit/sg13g2_slgcp_1_model.sv" "$here/inverter_model.sv" \
    "${sources[@]}" "$folder/port_trace.sv" > "$folder/build.log" 2>&1 || return 1
  local long_objects
  long_objects=$($helper slow "$folder/obj" Vbench) || { echo "$long_objects" >> "$folder/build.log"; return 1; }
  echo "compiled without optimization: ${long_objects:-none}" >> "$folder/build.log"
  timeout "$build_timeout" make -s -C "$folder/obj" -f Vbench.mk -j "$build_jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    OBJCACHE= $long_objects bench > "$folder/compile.log" 2>&1 || return 1
  [[ -x $folder/obj/bench ]]
}

start=$SECONDS
declare -A build_jobs_by_side
for side in "${sides[@]}"; do
  build_bench $side & build_jobs_by_side[$side]=$!
done
failed_builds=()
for side in "${sides[@]}"; do
  wait ${build_jobs_by_side[$side]} || failed_builds+=($side)
done
for side in "${failed_builds[@]}"; do
  echo "$side build failed, logs in $build/$side:"
  tail -n 15 "$build/$side/build.log" "$build/$side/compile.log" 2>/dev/null
done
[[ ${#failed_builds[@]} -eq 0 ]] || give_up "bench build of ${failed_builds[*]}"
echo "builds: $((SECONDS - start)) s"

# RUNS
# Each as the sign-off tool runs it, from the root, with the trace file as one more plusarg.
start=$SECONDS
run_bench() {
  local side=$1 name=$2 plusargs=$3 folder=$build/$1
  local status=0
  timeout "$run_timeout" prlimit --fsize=50000000 --core=0 --stack=1000000000 "$folder/obj/bench" \
    +verilator+seed+1 $plusargs +period_ns=$period "+port_trace=$folder/runs/$name.trace" \
    < /dev/null > "$folder/runs/$name.log" 2>&1 || status=$?
  echo $status > "$folder/runs/$name.rc"
}

for side in "${sides[@]}"; do
  mkdir -p "$build/$side/runs"
done
while IFS=$'\t' read -r name plusargs; do
  for side in "${sides[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $run_jobs ]]; do
      wait -n
    done
    run_bench $side "$name" "$plusargs" &
  done
done < "$build/candidate/runs.txt"
wait
echo "runs: $((SECONDS - start)) s"

# COMPARISON
$helper compare "$build/reference" "$build/candidate" "$build/summary.json" "$period"
status=$?
[[ -z $bad_input ]] && exit $status

if [[ $status -eq 0 ]]; then
  echo "BAD INPUT MISSED: the comparison passed with $bad_input applied"
  echo "bad input: 0 passed, 1 failed"
  exit 1
fi
if ! $helper expect "$build/summary.json" "$delayed_port"; then
  echo "BAD INPUT MISSED"
  echo "bad input: 0 passed, 1 failed"
  exit 1
fi
echo "BAD INPUT CAUGHT: $delayed_port"
echo "bad input: 1 passed, 0 failed"
