#!/usr/bin/env bash
# Memory BIST cycles and per-macro results from the main testbench: usage scripts/bist_check.sh [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "bist_cycles: FAIL  $*"
  echo "bist_fault: FAIL  $*"
  exit 1
}

work=${1:-build/bist_check}
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f design.json ] || fail "missing design.json"
[ -f signoff/nbldpc.limits.toml ] || fail "missing signoff/nbldpc.limits.toml"
mkdir -p "$work" || fail "cannot make $work"
start=$SECONDS

# Sources, the two BIST runs and the clock period, as the bench is run for sign-off
python3 - >"$work/setup.sh" 2>"$work/setup.log" <<'EOF' || fail "cannot read design.json, see $work/setup.log"
import json
import shlex
design = json.load(open("design.json"))
bench = design["bench"]
runs = {entry.split()[0]: entry for entry in bench["plusargs"]}
print("top=" + shlex.quote(bench["top"]))
print("files=" + shlex.quote(" ".join(design["files"] + bench["files"])))
print("clean_args=" + shlex.quote(runs["+test=bist"]))
print("fault_args=" + shlex.quote(runs["+test=bist_fault"]))
print("period_ns=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
source "$work/setup.sh"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done
planted=$(echo "$fault_args" | grep -o -E "\+fault=[A-Z0-9,]+" | cut -d= -f2 | tr ',' ' ')
[ -n "$planted" ] || fail "the bist_fault run in design.json plants no fault"

# The specification's limit, from the locked goals
limit=$(python3 -c '
import tomllib
limits = tomllib.load(open("signoff/nbldpc.limits.toml", "rb"))
print([goal["max"] for goal in limits["goal"] if goal["figure"] == "bench_bist_cycles"][0])' 2>"$work/limit.log") \
  || fail "no bench_bist_cycles goal in signoff/nbldpc.limits.toml"

timeout 900 verilator --binary --timing --verilate-jobs 3 --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$work/obj" -o bench $files \
  >"$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
built=$SECONDS

# Both runs, each from the project's root
timeout 300 "$work/obj/bench" $clean_args +period_ns=$period_ns >"$work/bist.log" 2>&1
echo "bist run exit $?" >>"$work/bist.log"
timeout 300 "$work/obj/bench" $fault_args +period_ns=$period_ns >"$work/bist_fault.log" 2>&1
echo "bist_fault run exit $?" >>"$work/bist_fault.log"
echo "bist_check: build $((built - start)) s, runs $((SECONDS - built)) s, logs in $work"

# Macros whose fail bit a run's log shows set, in the order C0..C7, M0..M7, O0, O1
flagged_macros() {
  local fields
  local names=""
  read -r -a fields <<<"$(grep -E "^BIST fail bits C [0-9a-f]{2} M [0-9a-f]{2} O [0-9a-f]{2}$" "$1" | tail -n 1)"
  [ ${#fields[@]} -eq 9 ] || return 1
  (( (16#${fields[8]} >> 2) == 0 )) || return 1
  for bit in 0 1 2 3 4 5 6 7; do
    (( (16#${fields[4]} >> bit) & 1 )) && names+=" C$bit"
  done
  for bit in 0 1 2 3 4 5 6 7; do
    (( (16#${fields[6]} >> bit) & 1 )) && names+=" M$bit"
  done
  for bit in 0 1; do
    (( (16#${fields[8]} >> bit) & 1 )) && names+=" O$bit"
  done
  echo "${names# }"
}

# Bench verdict of a run: the last BENCH line, and no simulator error
bench_verdict() {
  if grep -q -E "%Error|%Fatal|Assertion failed" "$1"; then
    echo "simulator error, $(grep -m 1 -E "%Error|%Fatal|Assertion failed" "$1" | sed 's/^.*: //')"
  else
    grep -E "^BENCH (PASS|FAIL)" "$1" | tail -n 1 | grep . || echo "no bench verdict"
  fi
}

sorted() {
  tr ' ' '\n' | grep . | sort | tr '\n' ' ' | sed 's/ $//'
}

status=0

# Run without faults
cycles=$(grep -E "^FIGURE bist_cycles [0-9]+$" "$work/bist.log" | tail -n 1 | cut -d' ' -f3)
verdict=$(bench_verdict "$work/bist.log")
flagged=$(flagged_macros "$work/bist.log") || flagged="unread"
if [ -z "$cycles" ]; then
  echo "bist_cycles: FAIL  no BIST cycle figure, bench: $verdict, see $work/bist.log"
  status=1
elif [ "$flagged" = "unread" ]; then
  echo "bist_cycles: FAIL  $cycles cycles (limit $limit), fail bits not read, bench: $verdict, see $work/bist.log"
  status=1
else
  passing=$((18 - $(echo "$flagged" | wc -w)))
  result="$cycles cycles (limit $limit), $passing of 18 macros pass"
  [ -z "$flagged" ] || result+=", $flagged flagged"
  if [ "$cycles" -le "$limit" ] && [ -z "$flagged" ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "bist_cycles: PASS  $result"
  else
    echo "bist_cycles: FAIL  $result, bench: $verdict"
    status=1
  fi
fi

# Run with the planted faults, which the models must report and BIST must flag alone
models=$(grep -o -E "\.u_(channel_bank|message_bank|output_slot)_[0-9]\.u_(sram|regfile): fault planted" "$work/bist_fault.log" \
  | sed -E 's/^\.u_channel_bank_/C/; s/^\.u_message_bank_/M/; s/^\.u_output_slot_/O/; s/\..*//')
fault_cycles=$(grep -E "^FIGURE bist_cycles [0-9]+$" "$work/bist_fault.log" | tail -n 1 | cut -d' ' -f3)
verdict=$(bench_verdict "$work/bist_fault.log")
flagged=$(flagged_macros "$work/bist_fault.log") || flagged="unread"
missed=""
extra=""
for name in $planted; do
  [[ " $flagged " == *" $name "* ]] || missed+=" $name"
done
for name in $flagged; do
  [[ " $planted " == *" $name "* ]] || extra+=" $name"
done
if [ "$flagged" = "unread" ]; then
  echo "bist_fault: FAIL  fail bits not read, bench: $verdict, see $work/bist_fault.log"
  status=1
elif [ "$(echo "$models" | sorted)" != "$(echo "$planted" | sorted)" ]; then
  echo "bist_fault: FAIL  faults requested in $(echo $planted), models planted in $(echo $models | grep . || echo none)"
  status=1
elif [ -n "$missed$extra" ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$fault_cycles" ] || [ "$fault_cycles" -gt "$limit" ]; then
  result="flagged ${flagged:-none} against planted $(echo $planted)"
  [ -z "$missed" ] || result+=", missed${missed}"
  [ -z "$extra" ] || result+=", flagged without a fault${extra}"
  echo "bist_fault: FAIL  $result, ${fault_cycles:-no} cycles, bench: $verdict"
  status=1
else
  echo "bist_fault: PASS  $(echo $planted) flagged, others pass"
fi

exit $status
