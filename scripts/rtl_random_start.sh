#!/bin/bash
# RTL bench from random starts

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
seeds=${SEEDS:-"4 8 16"}
jobs=${JOBS:-4}
limit=${TIME_LIMIT:-600}
design_list=${DESIGN:-design.json}
work=${WORK_DIR:-build/checks}/rtl_random_start

fail() {
  echo "RANDOM START FAIL: $*"
  exit 1
}

# Check the tools
for tool in verilator make python3 timeout sed grep awk xargs; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Read the design, the bench, its test cases and its runs from the design list
# The models come from the bench's models folder, so that a patched copy brings its own.
[ -f "$design_list" ] || fail "no design list at $design_list"
echo "rtl_random_start: design list $design_list"
read_design() {
  python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
models = os.path.join(os.path.dirname(bench["files"][0]), "models")
part = sys.argv[2]
if part == "rtl":
    print(" ".join(design["files"]))
elif part == "models":
    print(" ".join(os.path.join(models, f"{name}.sv") for name in ["ICGx1_ASAP7_75t_R"] + design["macros"]))
elif part == "bench":
    print(bench["top"], " ".join(bench["files"]))
elif part == "cases":
    if len(bench["data"]) > 1:
        sys.exit(f"{len(bench['data'])} data folders, the bench takes one")
    print(" ".join(bench["data"]))
elif part == "runs":
    print("\n".join(bench["plusargs"]))
elif part == "period":
    print(design["clocks"][0]["period_ns"])
' "$design_list" "$1"
}
rtl=$(read_design rtl) || fail "cannot read the RTL files from $design_list"
models=$(read_design models) || fail "cannot read the macros from $design_list"
read -r top bench_files <<< "$(read_design bench)" || fail "cannot read the bench from $design_list"
cases=$(read_design cases) || fail "cannot read the bench's test cases from $design_list"
runs=$(read_design runs) || fail "cannot read the bench runs from $design_list"
period=$(read_design period) || fail "cannot read the clk period from $design_list"
[ -n "$top" ] && [ -n "$bench_files" ] && [ -n "$runs" ] || fail "$design_list names no bench or no runs"
for file in $models $rtl $bench_files; do
  [ -f "$file" ] || fail "missing $file"
done
[ -z "$cases" ] || [ -d "$cases" ] || fail "no test case folder at $cases"
core_regs=$(for file in $rtl; do [ "$(basename "$file")" = mq_core_regs.sv ] && echo "$file"; done)
[ -n "$core_regs" ] || fail "$design_list lists no mq_core_regs.sv"
rm -rf "$work"
mkdir -p "$work"

# Build the bench as sign-off does, with unique values for unknown bits
# Compile without optimization, because the bench's main process becomes one very long C++ function that takes minutes to optimize, while a whole run lasts seconds.
build() {
  local name=$1
  shift
  echo "rtl_random_start: building $name with Verilator"
  local start=$(date +%s)
  verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module "$top" --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/$name" -o bench \
    "$@" $bench_files > "$work/$name.build.log" 2>&1 ||
    { grep "%Error" "$work/$name.build.log" | head -10; return 1; }
  [ -x "$work/$name/bench" ] || { echo "no program in $work/$name"; return 1; }
  echo "rtl_random_start: built $name in $(( $(date +%s) - start )) s"
}
build rtl $models $rtl || fail "Verilator build of the RTL"

# Judge one run from its status and log: a verdict, or no pass
judge() {
  local status=$1 log=$2
  local stop=$(grep -m1 -E "%(Error|Fatal)" "$log")
  local verdict=$(grep "^BENCH " "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL: passed the $limit s limit"
  elif [ -n "$stop" ]; then
    echo "FAIL: $stop"
  elif [ -z "$verdict" ]; then
    echo "FAIL: no BENCH verdict, status $status"
  elif [ "$verdict" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
    echo "FAIL: $verdict, status $status"
  else
    echo "$verdict"
  fi
}

# Run one bench run from a random start
simulate() {
  local seed=${1%% *} run=${1#* }
  local log="$work/seed$seed.${run//[^a-z0-9_]/}.log"
  local begin=$EPOCHREALTIME
  timeout "$limit" "$work/rtl/bench" +verilator+rand+reset+2 +verilator+seed+$seed $run +period_ns=$period ${cases:++cases=$cases} > "$log" 2>&1
  local status=$?
  local seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $begin }")
  echo "rtl_random_start: seed $seed $run: $(judge $status "$log") ($seconds s)"
}
export -f simulate judge
export work limit period cases

# Run every bench run from each random start, a few at a time
echo "rtl_random_start: $(echo "$runs" | wc -l) runs from random starts, seeds $seeds"
start=$(date +%s)
for seed in $seeds; do
  echo "$runs" | while IFS= read -r run; do
    echo "$seed $run"
  done
done | xargs -d '\n' -n 1 -P "$jobs" bash -c 'simulate "$1"' _ | tee "$work/summary.log"
echo "rtl_random_start: finished the random starts in $(( $(date +%s) - start )) s"
total=$(grep -c "^rtl_random_start: seed " "$work/summary.log")
passed=$(grep -c ": BENCH PASS (" "$work/summary.log")
expected=$(( $(echo "$runs" | wc -l) * $(echo $seeds | wc -w) ))

# Copy the RTL with the apply delay's top bit forced on in the crossing register
# The fabric clamps a written APPLY_DELAY to its limit, so only a damaged crossing can hand the core an illegal value.
illegal=$work/illegal_delay
mkdir -p "$illegal"
for file in $rtl; do
  cp "$file" "$illegal/" || fail "cannot copy $file"
done
sed -i 's/config_data <= {trigger, noise_r, noise_q, apply_delay, control};/config_data <= {trigger, noise_r, noise_q, 1'"'"'b1, apply_delay[6:0], control};/' "$illegal/mq_ahb_regs.sv"
grep -q "1'b1, apply_delay\[6:0\], control" "$illegal/mq_ahb_regs.sv" || fail "the crossing register line in mq_ahb_regs.sv was not found"
bound_line=$(grep -n "assert (apply_delay <= MAX_APPLY_DELAY)" "$core_regs" | head -1 | cut -d: -f1)
[ -n "$bound_line" ] || fail "no APPLY_DELAY assertion in $core_regs"

# Load a configuration through the damaged crossing and expect the core's assertion
build illegal_delay $models $(for file in $rtl; do echo "$illegal/$(basename $file)"; done) || fail "Verilator build of the damaged RTL"
log=$work/illegal_delay.log
timeout "$limit" "$work/illegal_delay/bench" +verilator+rand+reset+2 +verilator+seed+1 +test=configuration +period_ns=$period ${cases:++cases=$cases} > "$log" 2>&1
status=$?
caught=$(grep -m1 "mq_core_regs.sv:$bound_line: Assertion failed" "$log")
if [ -n "$caught" ] && [ "$status" -ne 0 ] && [ "$status" -ne 124 ]; then
  echo "rtl_random_start: illegal APPLY_DELAY, +test=configuration: caught, $caught"
  illegal_caught=1
else
  echo "rtl_random_start: illegal APPLY_DELAY, +test=configuration: not caught, status $status, $(judge $status "$log")"
  illegal_caught=0
fi

# Judge all runs
if [ "$total" -eq "$expected" ] && [ "$passed" -eq "$expected" ] && [ "$illegal_caught" -eq 1 ]; then
  echo "RANDOM START PASS: $passed of $expected runs from random starts on $design_list, and the illegal APPLY_DELAY fails mq_core_regs.sv:$bound_line"
else
  echo "RANDOM START FAIL: $passed of $expected runs from random starts passed on $design_list, illegal APPLY_DELAY $([ $illegal_caught -eq 1 ] && echo caught || echo "not caught")"
  exit 1
fi
