#!/usr/bin/env bash
# Log ENTRIES proof

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(realpath -m "${1:-$root/rtl/mq_log.sv}")
work=$(realpath -m "${FORMAL_WORK:-$root/build/formal/log_entries}")
tasks=(prove_smt prove_pdr cover)
failures=0

# Gather the sources
# The RAM wrapper and the clock gate come from the folder of mq_log and are read as black boxes.
rtl=$(dirname "$source")
for file in "$source" "$rtl/mq_log_ram.sv" "$rtl/mq_clock_gate.sv"; do
  if [ ! -f "$file" ]; then
    echo "log_entries: $file is missing"
    echo "LOG ENTRIES PROOF FAIL"
    exit 1
  fi
done
if ! command -v sby > /dev/null; then
  echo "log_entries: sby is missing"
  echo "LOG ENTRIES PROOF FAIL"
  exit 1
fi
echo "log_entries: mq_log from $source"
rm -rf "$work"
mkdir -p "$work/src"
cp "$source" "$work/src/mq_log.sv"
cp "$rtl/mq_log_ram.sv" "$rtl/mq_clock_gate.sv" "$root/tests/formal/log_entries_props.sv" "$work/src/"
cp "$root/tests/formal/log_entries.sby" "$work/"

# Run the tasks, at most three solvers at once
echo "log_entries: running ${tasks[*]} in $work"
start=$(date +%s)
(cd "$work" && timeout 110 sby -f -j 3 log_entries.sby "${tasks[@]}") > "$work/sby.log" 2>&1
code=$?
echo "log_entries: sby ended with status $code after $(( $(date +%s) - start )) s"
grep -E "Assert failed|Unreached cover|failed assertion|ERROR" "$work/sby.log" | head -n 12 | sed 's/^/  /'

# Accept only PASS from every task
for task in "${tasks[@]}"; do
  result=none
  if [ -f "$work/log_entries_$task/status" ]; then
    result=$(awk '{print $1; exit}' "$work/log_entries_$task/status")
  fi
  echo "task $task: $result"
  [ "$result" = PASS ] || failures=$((failures + 1))
done
if [ "$code" -ne 0 ] || [ "$failures" -ne 0 ]; then
  echo "LOG ENTRIES PROOF FAIL ($failures of ${#tasks[@]} tasks not proved)"
  exit 1
fi
echo "LOG ENTRIES PROOF PASS (${#tasks[@]} tasks)"
