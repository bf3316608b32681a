#!/usr/bin/env bash
# Scan shift simulation of a placed database: usage scripts/scan_shift.sh DATABASE [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan shift: FAIL  $*"
  exit 1
}

database=${1:-}
work=${2:-build/scan}
[ -n "$database" ] || fail "usage: scripts/scan_shift.sh DATABASE [WORK_DIR]"
[ -f "$database" ] || fail "no database $database"
for tool in openroad yosys verilator; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_*.lib* 2>/dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 15 ] || fail "asap7 TT Liberty files not found under $flow_home"
mkdir -p "$work" || fail "cannot make $work"
database=$(realpath "$database")
start=$SECONDS

# Chain table, which gives the lengths and polarities to expect
openroad -python -exit scripts/scan_chains.py -- "$database" >"$work/chains.txt" 2>&1
tail -n 1 "$work/chains.txt" | grep -q "^scan chains: PASS" || fail "chain table: $(tail -n 1 "$work/chains.txt")"
plusargs=$(awk '$1 ~ /^[0-9]+$/ && NF >= 7 {
    printf "+length%d=%d ", $1, $2
    if ($4 == "yes") mask += 2 ^ $1
  }
  END { printf "+inverting=%04X", mask }' "$work/chains.txt")
[ "$(echo "$plusargs" | grep -o '+length' | wc -l)" -eq 16 ] || fail "chain table has no 16 chains"

# Netlist of the placed database, without the cells that only fill rows
cat >"$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v
EOF
openroad -no_init -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 && [ -s "$work/netlist.v" ] \
  || fail "write_verilog failed, see $work/write_netlist.log"

# Cell models from Liberty, one flavor after the other; the functions match across corners.
script=""
for library in $libraries; do
  script+="read_liberty -overwrite -ignore_miss_func $library; "
done
yosys -q -l "$work/cells.log" -p "$script opt -purge; write_verilog -noattr $work/cells.v" >/dev/null \
  || fail "yosys could not model the cells, see $work/cells.log"

# The shift itself takes seconds, so we spare the C++ compiler its optimizations.
verilator --binary --timing --verilate-jobs 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module nbldpc_scan_tb -Mdir "$work/obj" -o scan_tb \
  tb/nbldpc_scan_tb.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv \
  "$work/netlist.v" "$work/cells.v" >"$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
built=$SECONDS

"$work/obj/scan_tb" +verilator+seed+7 +verilator+rand+reset+2 $plusargs >"$work/sim.log" 2>&1
verdict=$(grep "^scan shift:" "$work/sim.log" | tail -n 1)
grep -E "^chain [0-9]+, edge" "$work/sim.log" | head -n 5
[ -n "$verdict" ] || fail "simulation gave no verdict, see $work/sim.log"
echo "$verdict (build $((built - start)) s, simulation $((SECONDS - built)) s)"
[[ $verdict == "scan shift: PASS"* ]]
