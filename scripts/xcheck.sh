#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus: usage scripts/xcheck.sh [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: FAIL  $*"
  exit 1
}

work=${1:-build/xcheck}
for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
macros="$flow_home/platforms/asap7/lib/NLDM/fakeram_256x128.lib $flow_home/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
for file in $macros tb/nbldpc_xcheck_tb.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"
start=$SECONDS

# Icarus cannot read the RTL's unpacked array parameters, so Yosys elaborates it first. proc alone keeps
# every register without an initial value and every X, and the assertions are left to the bench. We keep
# the hierarchy because Icarus takes ten minutes to generate code for the flat module, and 20 s for this.
yosys -q -l "$work/elaborate.log" -p "read_liberty -lib $macros; read_slang --top nbldpc --best-effort-hierarchy $files; \
  hierarchy -top nbldpc; proc; bwmuxmap; delete t:\$check; write_verilog -noattr $work/nbldpc_rtl.v" >/dev/null \
  || fail "yosys could not elaborate the RTL, see $work/elaborate.log"

iverilog -g2012 -o "$work/xcheck.vvp" -s nbldpc_xcheck_tb tb/nbldpc_xcheck_tb.sv "$work/nbldpc_rtl.v" \
  tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv >"$work/compile.log" 2>&1 \
  || fail "iverilog failed, see $work/compile.log"

timeout 1200 vvp -n "$work/xcheck.vvp" >"$work/sim.log" 2>&1
grep -v "^VCD\|^xcheck:\|\$finish called" "$work/sim.log" | head -n 12
verdict=$(grep "^xcheck:" "$work/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "simulation gave no verdict, see $work/sim.log"
echo "$verdict ($((SECONDS - start)) s)"
[[ $verdict == "xcheck: PASS"* ]]
