#!/usr/bin/env bash
# Top-level defect tests

set -u -o pipefail
caller=$(pwd)
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
started=$(date +%s)

fail() {
  echo "TOP DEFECTS FAIL: $*"
  exit 1
}

# Take a folder relative to the caller's working directory
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

# Read the options
rtl_dir=$root/rtl
work=$root/build/checks/top_defects
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || fail "--rtl needs a folder"; rtl_dir=$(absolute "$2"); shift 2 ;;
    --work) [ $# -ge 2 ] || fail "--work needs a folder"; work=$(absolute "$2"); shift 2 ;;
    --jobs) [ $# -ge 2 ] || fail "--jobs needs a number"; jobs=$2; shift 2 ;;
    *) fail "unknown option $1 (options: --rtl DIR, --work DIR, --jobs N)" ;;
  esac
done
[ "$jobs" -ge 1 ] 2>/dev/null || fail "--jobs must be a positive number"

# Check the tools
for tool in verilator python3 timeout make c++; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Collect the sources, the RTL in the order of design.json
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
[ -n "$files" ] || fail "design.json lists no RTL"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
rtl=()
for file in $files; do
  case "$file" in
    rtl/*) rtl+=("$rtl_dir/${file#rtl/}") ;;
    *) fail "design.json lists $file outside rtl/" ;;
  esac
done
models=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv)
bench=(tb/tb_ahb_master.sv tb/tb_tap_driver.sv tests/unit/top/defects_copy.sv tests/unit/top/tb_defects.sv)
for file in "${rtl[@]}" "${models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"
echo "top defects: RTL from $rtl_dir, work in $work, $jobs jobs"

# Build the bench at both lane counts side by side
# Compile the C++ without optimization, because the runs are short and the build sets the script's time.
lanes_list="4 8"
build_jobs=$(( jobs >= 2 ? jobs / 2 : 1 ))
declare -A build_pid
for lanes in $lanes_list; do
  rm -rf "$work/l$lanes"
  echo "top defects: building at $lanes lanes"
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$build_jobs" --build-jobs "$build_jobs" -CFLAGS -O0 \
    --output-split 2000 --output-split-cfuncs 200 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
    --top-module tb_defects -GLANES="$lanes" -Mdir "$work/l$lanes" \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$work/build_l$lanes.log" 2>&1 &
  build_pid[$lanes]=$!
done
build_failed=""
for lanes in $lanes_list; do
  wait "${build_pid[$lanes]}"
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$work/l$lanes/Vtb_defects" ]; then
    grep -m 10 '%Error' "$work/build_l$lanes.log"
    tail -n 3 "$work/build_l$lanes.log"
    [ $status -eq 124 ] && echo "top defects: build at $lanes lanes timed out"
    build_failed="$build_failed, build at $lanes lanes"
  else
    echo "top defects: built at $lanes lanes after $(( $(date +%s) - started )) s"
  fi
done
[ -z "$build_failed" ] || fail "${build_failed#, } (see $work/build_l*.log), no test ran"

# Run one test and judge it from its exit status and its verdict line
tests="mbist_held_start mbist_abort_state status_reset_entry pending_reset_entry status_mbist_entry"
run_test() {
  local test=$1 lanes=$2
  local log="$work/l$lanes/$test.log"
  local verdict="$work/l$lanes/$test.verdict"
  local status reason
  timeout 300 "$work/l$lanes/Vtb_defects" +test="$test" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^TEST PASS: $test\$" "$log" && ! grep -q "%Error\|^TEST FAIL" "$log"; then
    echo "pass" > "$verdict"
    echo "top defects: $test at $lanes lanes: PASS ($(grep -m 1 "^$test: " "$log"))"
    return
  fi
  reason=$(grep -m 1 "^TEST FAIL" "$log" | sed "s/^TEST FAIL: $test: //")
  [ $status -eq 124 ] && reason="time-out after 300 s"
  [ -n "$reason" ] || reason="no verdict, exit status $status"
  echo "fail" > "$verdict"
  echo "top defects: $test at $lanes lanes: FAIL: $reason"
  grep ": case .*: FAIL" "$log" | sed 's/^.*: case /    case /'
  grep "^\[.*\]   FAIL" "$log" | head -n 4 | sed 's/^\[ *\([0-9.]*\) ns\]   FAIL /    at \1 ns: /'
}

# Run every test at both lane counts, a few at a time
for lanes in $lanes_list; do
  for test in $tests; do
    rm -f "$work/l$lanes/$test.verdict"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_test "$test" "$lanes" &
  done
done
wait

# Give the verdict
failed=""
for lanes in $lanes_list; do
  for test in $tests; do
    if [ "$(cat "$work/l$lanes/$test.verdict" 2>/dev/null)" != "pass" ]; then
      failed="$failed $test ($lanes lanes)"
    fi
  done
done
echo "top defects: $(( $(date +%s) - started )) s"
[ -z "$failed" ] || { echo "TOP DEFECTS FAIL:$failed"; exit 1; }
echo "TOP DEFECTS PASS"
