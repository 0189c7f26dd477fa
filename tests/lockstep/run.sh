#!/bin/bash
# Lockstep check of the current RTL against part one

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "LOCKSTEP CHECK FAIL: $*"
  exit 1
}

# Read the options
work=build/lockstep
reference_commit=e2fc087
patch_file=""
seed=1
random_ns=40000
jobs=4
tests="workload qam16 large_rotation delay_lag1 delay_lag2 gaps transient configuration resets reset_sweep tap mbist"
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=${2:-}; shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    --commit) reference_commit=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    --random-ns) random_ns=${2:-}; shift 2 ;;
    --tests) tests=${2:-}; shift 2 ;;
    --jobs) jobs=${2:-}; shift 2 ;;
    *) fail "unknown option $1 (options: --patch FILE, --work DIR, --commit REV, --seed N, --random-ns NS, --tests LIST, --jobs N)" ;;
  esac
done
[ -n "$work" ] || fail "--work needs a folder"
[ "$jobs" -ge 1 ] 2>/dev/null && [ "$jobs" -le 4 ] || fail "--jobs must be 1 to 4"

# Check the tools
for tool in git python3 verilator iverilog vvp patch timeout grep; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Check the files
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
[ -n "$rtl" ] || fail "design.json lists no RTL"
models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv"
bench="tb/mesquite_tb.sv tb/tb_ahb_master.sv tb/tb_checker.sv tb/tb_equalizer.sv tb/tb_tap_driver.sv"
own="tests/lockstep/rename.py tests/lockstep/reference_mends.patch tests/lockstep/lockstep_compare.sv tests/lockstep/lockstep_top.sv tests/lockstep/lockstep_random.sv"
for file in $rtl $models $bench $own tests/cases/workload/l4/params.hex tests/cases/workload/l4/stream.hex; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
rm -rf "$work/reference" "$work/current" "$work/bench" "$work/logs"
mkdir -p "$work/logs"

# Extract and rename the part-one RTL
python3 tests/lockstep/rename.py --commit "$reference_commit" --out "$work/reference" || fail "cannot make the part-one copy"

# Carry the later function mends into the part-one copy, so that only the gating differs
patch -p1 --no-backup-if-mismatch -d "$work/reference" < tests/lockstep/reference_mends.patch > "$work/logs/reference_patch.log" 2>&1 \
  || { cat "$work/logs/reference_patch.log"; fail "tests/lockstep/reference_mends.patch does not apply to the part-one copy"; }
reference_files=$(cat "$work/reference/files.f")

# Take the current RTL, or a patched copy of it
current_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch at $patch_file"
  mkdir -p "$work/current"
  cp -r rtl "$work/current/rtl"
  patch -p1 --no-backup-if-mismatch -d "$work/current" < "$patch_file" > "$work/logs/patch.log" 2>&1 || { cat "$work/logs/patch.log"; fail "$patch_file does not apply to rtl/"; }
  diff -rq rtl "$work/current/rtl" > /dev/null && fail "$patch_file changes nothing in rtl/"
  current_root=$work/current
  echo "lockstep: current design is rtl/ with $patch_file"
else
  echo "lockstep: current design is rtl/"
fi
current_files=""
for file in $rtl; do
  current_files="$current_files $current_root/$file"
done

# Build the random traffic top with Icarus, which keeps the unknown values of the macro models
echo "lockstep: building the random traffic top (Icarus)"
iverilog -g2012 -o "$work/random.vvp" -s lockstep_random tests/lockstep/lockstep_random.sv tests/lockstep/lockstep_compare.sv \
  tb/tb_equalizer.sv $models $current_files $reference_files > "$work/logs/random_build.log" 2>&1
[ $? -eq 0 ] && [ -f "$work/random.vvp" ] || { grep -v "sorry: constant selects" "$work/logs/random_build.log" | tail -20; fail "Icarus build of lockstep_random"; }

# Build the bench top with Verilator, whose X values from the macro models are random
# Compile without optimization, because the bench's test process becomes one very large function and the runs are short.
echo "lockstep: building the bench top (Verilator, a few minutes)"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j $jobs --build-jobs $jobs -CFLAGS -O0 \
  --output-split 3000 --output-split-cfuncs 300 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module lockstep_top -Mdir "$work/bench" -o "$work/bench/lockstep_top" \
  $models $current_files $reference_files $bench tests/lockstep/lockstep_compare.sv tests/lockstep/lockstep_top.sv \
  > "$work/logs/bench_build.log" 2>&1
[ $? -eq 0 ] && [ -x "$work/bench/lockstep_top" ] || { grep -m 20 '%Error' "$work/logs/bench_build.log"; tail -5 "$work/logs/bench_build.log"; fail "Verilator build of lockstep_top"; }

# Judge one run from its log
failed=""
summary=()
judge() {
  local name=$1 log=$2 status=$3 window cycles
  grep -m 6 "LOCKSTEP MISMATCH" "$log"
  grep "LOCKSTEP $name: port" "$log" | grep -v " 0 mismatches, [1-9]" | sed 's/^/  /'
  window=$(grep -m 1 "^LOCKSTEP $name: window" "$log")
  cycles=$(echo "$window" | sed -n 's/.*ns, \([0-9]*\) clk.*/\1/p')
  if [ -z "$window" ] || [ -z "$cycles" ]; then
    echo "  $name: no lockstep summary (exit status $status)"
    failed="$failed $name"
  elif [ "$cycles" -eq 0 ]; then
    echo "  $name: compared zero cycles"
    failed="$failed $name"
  elif ! grep -q "^LOCKSTEP PASS: $name:" "$log" || grep -q "LOCKSTEP FAIL" "$log"; then
    failed="$failed $name"
  fi
  [ -n "$window" ] && echo "  $window"
  grep "^LOCKSTEP \(PASS\|FAIL\)" "$log" | sed 's/^/  /'
  summary+=("$name: ${cycles:-0} clk cycles, $(grep -c "^LOCKSTEP $name: port" "$log") ports")
}

# Run the bench tests
for test in $tests; do
  echo "lockstep: bench test $test"
  log="$work/logs/$test.log"
  timeout 900 "$work/bench/lockstep_top" +test=$test +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  status=$?
  judge "$test" "$log" $status
  verdict=$(grep -m 1 "^BENCH \(PASS\|FAIL\)" "$log")
  echo "  bench verdict: ${verdict:-none}"
  case "$verdict" in
    "BENCH PASS") ;;
    *) failed="$failed $test(bench)" ;;
  esac
done

# Run the random traffic
echo "lockstep: random traffic, seed $seed, $random_ns ns"
log="$work/logs/random.log"
timeout 1200 vvp -n "$work/random.vvp" +seed=$seed +random_ns=$random_ns > "$log" 2>&1
status=$?
grep "random: AHB" "$log" | tail -1 | sed 's/^/  /'
judge random "$log" $status

# Give the verdict
echo "lockstep: compared per test"
for line in "${summary[@]}"; do
  echo "  $line"
done
[ -z "$failed" ] || fail "reference $reference_commit, current ${patch_file:-rtl/}, failed:$failed"
echo "LOCKSTEP CHECK PASS: ${#summary[@]} tests, current ${patch_file:-rtl/} matches rtl/ at $reference_commit with the mends of tests/lockstep/reference_mends.patch on every output"
