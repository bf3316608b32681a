#!/usr/bin/env bash
# Message-read latency in the RTL: usage scripts/read_latency.sh [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "read_latency: FAIL  $*"
  exit 1
}

work=${1:-build/read_latency}
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
for file in $files tb/nbldpc_read_latency_tb.sv tb/models/fakeram_256x128.sv; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"
start=$SECONDS

# The specification's message-read latency, in clk cycles
expected=7

# Only the bank buses, the message and channel banks and the CNUs are elaborated, from the full file list.
timeout 900 verilator --binary --timing --verilate-jobs 3 --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --top-module nbldpc_read_latency_tb -GEXPECTED_CYCLES=$expected \
  -Mdir "$work/obj" -o read_latency_tb $files tb/models/fakeram_256x128.sv tb/nbldpc_read_latency_tb.sv \
  >"$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
built=$SECONDS

timeout 120 "$work/obj/read_latency_tb" >"$work/sim.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "simulation timed out, see $work/sim.log"
grep -E "^read_latency: error|%Error|%Fatal|%Warning" "$work/sim.log" | head -n 8
verdict=$(grep "^read_latency:" "$work/sim.log" | grep -v "^read_latency: error" | tail -n 1)
[ -n "$verdict" ] || fail "simulation gave no verdict (exit $status), see $work/sim.log"
if grep -q -E "%Error|%Fatal|Assertion failed" "$work/sim.log"; then
  fail "assertion or simulator error, see $work/sim.log"
fi
echo "$verdict (build $((built - start)) s, simulation $((SECONDS - built)) s)"
[[ $verdict == "read_latency: PASS"* ]]
