#!/usr/bin/env bash
# Log proofs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# Pick the proof: the ENTRIES count by default, or the one that --proof names
proof=log_entries
if [ "${1:-}" = --proof ]; then
  proof=${2:-}
  shift 2 || shift
fi
case "$proof" in
  log_entries) title="LOG ENTRIES" ;;
  log_rearm) title="LOG REARM" ;;
  *)
    echo "run.sh: unknown proof '$proof', expected log_entries or log_rearm"
    echo "LOG PROOF FAIL"
    exit 1
    ;;
esac
source=$(realpath -m "${1:-$root/rtl/mq_log.sv}")
work=$(realpath -m "${FORMAL_WORK:-$root/build/formal/$proof}")
tasks=(prove_smt prove_pdr cover)
failures=0

# Gather the sources
# The RAM wrapper and the clock gate come from the folder of mq_log and are read as black boxes.
rtl=$(dirname "$source")
for file in "$source" "$rtl/mq_log_ram.sv" "$rtl/mq_clock_gate.sv" "$root/tests/formal/$proof.sby" "$root/tests/formal/${proof}_props.sv"; do
  if [ ! -f "$file" ]; then
    echo "$proof: $file is missing"
    echo "$title PROOF FAIL"
    exit 1
  fi
done
if ! command -v sby > /dev/null; then
  echo "$proof: sby is missing"
  echo "$title PROOF FAIL"
  exit 1
fi
echo "$proof: mq_log from $source"
rm -rf "$work"
mkdir -p "$work/src"
cp "$source" "$work/src/mq_log.sv"
cp "$rtl/mq_log_ram.sv" "$rtl/mq_clock_gate.sv" "$root/tests/formal/${proof}_props.sv" "$work/src/"
cp "$root/tests/formal/$proof.sby" "$work/"

# Run the tasks, at most three solvers at once
echo "$proof: running ${tasks[*]} in $work"
start=$(date +%s)
(cd "$work" && timeout 110 sby -f -j 3 "$proof.sby" "${tasks[@]}") > "$work/sby.log" 2>&1
code=$?
echo "$proof: sby ended with status $code after $(( $(date +%s) - start )) s"
grep -E "Assert failed|Unreached cover|failed assertion|ERROR" "$work/sby.log" | head -n 12 | sed 's/^/  /'

# Accept only PASS from every task
for task in "${tasks[@]}"; do
  result=none
  if [ -f "$work/${proof}_$task/status" ]; then
    result=$(awk '{print $1; exit}' "$work/${proof}_$task/status")
  fi
  echo "task $task: $result"
  [ "$result" = PASS ] || failures=$((failures + 1))
done
if [ "$code" -ne 0 ] || [ "$failures" -ne 0 ]; then
  echo "$title PROOF FAIL ($failures of ${#tasks[@]} tasks not proved)"
  exit 1
fi
echo "$title PROOF PASS (${#tasks[@]} tasks)"
