#!/usr/bin/env bash
# Log trigger hand mutants

set -u
results=${RESULTS:+$(realpath -m -s "$RESULTS")}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
patches=${PATCHES:-tests/mutants/log_hand}
work=build/log_mutants
threads=4
start=$(date +%s)

fail() {
  echo "log_hand: $*"
  echo "LOG HAND MUTANTS FAIL"
  exit 1
}

# Check the tools
for tool in python3 patch timeout verilator iverilog vvp sby; do
  command -v "$tool" > /dev/null || fail "$tool is missing"
done

# Read the bench from design.json
bench_list() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
items = {
    "files": design["files"],
    "bench_files": bench["files"],
    "inc": design.get("inc", []) + bench.get("inc", []),
    "defines": design.get("defines", []) + bench.get("defines", []),
    "plusargs": bench["plusargs"],
    "seconds": [bench["seconds"]],
    "top": [bench["top"]],
}[sys.argv[1]]
for item in items:
    print(item)
EOF
}

for item in files bench_files inc defines plusargs seconds top; do
  bench_list "$item" > /dev/null || fail "design.json has no usable '$item' for the bench"
done
mapfile -t design_files < <(bench_list files)
mapfile -t bench_files < <(bench_list bench_files)
mapfile -t includes < <(bench_list inc)
mapfile -t defines < <(bench_list defines)
mapfile -t plusargs < <(bench_list plusargs)
seconds=$(bench_list seconds)
bench_top=$(bench_list top)
[ "${#design_files[@]}" -gt 0 ] && [ "${#plusargs[@]}" -gt 0 ] || fail "design.json lists no design files or no bench runs"
models=(tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)
for file in "${bench_files[@]}" "${models[@]}" tests/unit/infra/tb_log.sv tests/formal/run.sh; do
  [ -f "$file" ] || fail "$file is missing"
done

# List the patches
mapfile -t patch_files < <(find "$patches" -maxdepth 1 -name '[0-9][0-9]_*.patch' 2> /dev/null | sort)
[ "${#patch_files[@]}" -gt 0 ] || fail "no NN_name.patch in $patches"
echo "log_hand: ${#patch_files[@]} mutants from $patches, work in $work"

# Prepare the control and every mutant before any run
# A patch must apply exactly and change rtl/mq_log.sv and nothing else.
names=(control)
mkdir -p "$work"
rm -rf "${work:?}/control"
mkdir -p "$work/control"
cp -r rtl "$work/control/rtl"
for patch in "${patch_files[@]}"; do
  name=$(basename "$patch" .patch)
  [ "${#name}" -le 26 ] || fail "$name is longer than the table's first column (26 characters)"
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" -i "$root/$patch" > "$copy/patch.log" 2>&1; then
    sed 's/^/  /' "$copy/patch.log"
    fail "$patch does not apply to rtl/"
  fi
  changed=$(diff -rq rtl "$copy/rtl" | tr '\n' ' ')
  if [ "$changed" != "Files rtl/mq_log.sv and $copy/rtl/mq_log.sv differ " ]; then
    fail "$patch must change rtl/mq_log.sv alone, diff says: ${changed:-no change}"
  fi
  echo "  $name: patch applied"
  names+=("$name")
done

# Map a design path onto a copy of rtl/
on_copy() {
  case "$2" in
    rtl/*) echo "$1/$2" ;;
    *) echo "$2" ;;
  esac
}

# Build the top testbench on one copy
# The verdict goes to the variable verdict: killed, survived or undecided.
# No source sets a time unit, so 1ns/1ps is given as the sign-off bench's model file gives it. The C++ is built at -O0, because the bench's main process becomes one function that takes minutes at any higher level.
top_bench() {
  local copy=$1 out=$1/bench sources=() options=() failed=() item log last code
  rm -rf "$out"
  mkdir -p "$out"
  for item in "${design_files[@]}"; do
    sources+=("$(on_copy "$copy" "$item")")
  done
  for item in "${includes[@]}"; do
    options+=("-I$(on_copy "$copy" "$item")")
  done
  for item in "${defines[@]}"; do
    options+=("+define+$item")
  done
  if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j "$threads" -CFLAGS -O0 \
      -Wno-fatal -Wno-lint -Wno-style --top-module "$bench_top" -Mdir "$out/obj" -o bench "${options[@]}" \
      "${models[@]}" "${sources[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1; then
    echo "    top bench: build failed, see $out/build.log"
    verdict=undecided
    return
  fi

  # Run every bench test from the repository root
  # Verilator's own notes start with '- ' and follow the bench's last line, so they are left out.
  for item in "${plusargs[@]}"; do
    log=$out/run.${item#+}.log
    timeout "$seconds" "$out/obj/bench" "$item" +period_ns=1.25 > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$code" -eq 124 ]; then
      failed+=("$item(hang)")
    elif [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
        grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
      failed+=("$item")
    fi
  done
  if [ "${#failed[@]}" -eq 0 ]; then
    echo "    top bench: ${#plusargs[@]} of ${#plusargs[@]} runs pass"
    verdict=survived
  else
    echo "    top bench: ${#failed[@]} of ${#plusargs[@]} runs fail: ${failed[*]}"
    verdict=killed
  fi
}

# Judge one unit bench run as tests/unit/infra/run.sh does
unit_run() {
  local label=$1 log=$2
  shift 2
  timeout 120 "$@" > "$log" 2>&1
  if [ $? -eq 124 ]; then
    echo "    unit bench $label: hang"
    return 1
  fi
  if tail -n 20 "$log" | grep -q "TEST PASS" && ! grep -q "FAIL" "$log"; then
    echo "    unit bench $label: pass"
    return 0
  fi
  echo "    unit bench $label: fail"
  grep -E "^  FAIL|TEST (PASS|FAIL)" "$log" | head -n 4 | sed 's/^/      /'
  return 1
}

# Run the mq_log unit bench on one copy, in Verilator and in Icarus
unit_bench() {
  local copy=$1 out=$1/unit killed=0 sources
  rm -rf "$out"
  mkdir -p "$out"
  sources=(tests/unit/infra/tb_log.sv "$copy/rtl/mq_log.sv" "$copy/rtl/mq_log_ram.sv" "$copy/rtl/mq_clock_gate.sv" "${models[@]}")
  if ! timeout 1800 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
      --top-module tb_log -Mdir "$out/log" "${sources[@]}" > "$out/build.log" 2>&1; then
    echo "    unit bench: Verilator build failed, see $out/build.log"
    verdict=undecided
    return
  fi
  if ! iverilog -g2012 -o "$out/log.vvp" "${sources[@]}" > "$out/icarus.log" 2>&1; then
    echo "    unit bench: Icarus build failed, see $out/icarus.log"
    verdict=undecided
    return
  fi
  unit_run two-state "$out/log.run.log" "$out/log/Vtb_log" || killed=1
  unit_run four-state "$out/log_four_state.run.log" vvp "$out/log.vvp" || killed=1
  if [ "$killed" -eq 1 ]; then
    verdict=killed
  else
    verdict=survived
  fi
}

# Run the re-arm proof on one copy
# Only a task that fails decides a kill, so a proof that times out without one is undecided.
proof() {
  local copy=$1 log=$1/proof.log source
  source=$(realpath -m "$copy/rtl/mq_log.sv")
  FORMAL_WORK=$root/$copy/formal tests/formal/run.sh --proof log_rearm "$copy/rtl/mq_log.sv" > "$log" 2>&1
  local code=$?
  grep -E '^task ' "$log" | tr '\n' ' ' | sed 's/^/    proof: /'
  echo
  if ! grep -q -x "log_rearm: mq_log from $source" "$log"; then
    echo "    proof: did not read $source, see $log"
    verdict=undecided
  elif [ "$code" -eq 0 ] && grep -q -x "LOG REARM PROOF PASS (3 tasks)" "$log"; then
    verdict=survived
  elif grep -q -E '^task [a-z_]+: FAIL$' "$log"; then
    verdict=killed
  else
    echo "    proof: no task failed and not every task passed, see $log"
    verdict=undecided
  fi
}

# Run the three tests on the control and every mutant
declare -A table
undecided=0
for name in "${names[@]}"; do
  echo "$name: running ($(( $(date +%s) - start )) s)"
  top_bench "$work/$name"
  table[$name,top]=$verdict
  unit_bench "$work/$name"
  table[$name,unit]=$verdict
  proof "$work/$name"
  table[$name,proof]=$verdict
  echo "$name: top bench ${table[$name,top]}, unit bench ${table[$name,unit]}, proof ${table[$name,proof]}"

  # Stop unless the control passes every test
  if [ "$name" = control ]; then
    for test in top unit proof; do
      [ "${table[control,$test]}" = survived ] || fail "the $test test does not pass on the unmutated rtl/"
    done
    continue
  fi
  for test in top unit proof; do
    [ "${table[$name,$test]}" = undecided ] && undecided=$((undecided + 1))
  done
done

# Print the table and write it as RST
rst() {
  local rule="==========================  =========  ==========  =========" name
  echo ".. Written by tests/mutants/log_hand.sh from the patches in $patches."
  echo
  echo "$rule"
  printf '%-26s  %-9s  %-10s  %s\n' Mutant "Top bench" "Unit bench" Proof
  echo "$rule"
  for name in "${names[@]:1}"; do
    printf '%-26s  %-9s  %-10s  %s\n' "$name" "${table[$name,top]}" "${table[$name,unit]}" "${table[$name,proof]}"
  done
  echo "$rule"
}
echo
rst | tail -n +3
if [ -n "$results" ]; then
  mkdir -p "$(dirname "$results")"
  rst > "$results"
  echo "table written to $results"
fi
echo "wall time $(( $(date +%s) - start )) s"
[ "$undecided" -eq 0 ] || fail "$undecided results undecided"
echo "LOG HAND MUTANTS DONE"
