#!/bin/bash
# Mesquite hold and slew repair on the routed database

set -euo pipefail
out=$STAGE_DIR
first=$FIRST_PASS
threads=${THREADS:-4}
modes="func shift capture mbist"
corners="SS FF"
hold_target=5.0
mkdir -p "$out"

# Load the timing runs, with the first pass's Liberty copies
liberty_dir=$first/liberty
source flow/eco_time.sh

# Repair the hold misses and the slews over their limit that the full route left, with every other wire held, and time the result
# The full route lays every clock and signal wire anew, which can move a hold slack by several ps after it was planned.
final=$first/after
status=0
rm -f "$out/repaired.odb"
: > "$out/unfixed.txt"
if awk -v target=$hold_target '$8 < target { found = 1 } END { exit !found }' "$first/after/summary.txt" || \
   [ -n "$(cat "$first"/after/*_slew.txt)" ]; then
  echo "eco: repairing hold and slew on the routed database"
  env STAGE_DIR="$out" INPUT="$INPUT" TIMING="$first/after" openroad -no_init -no_splash -exit -threads "$threads" flow/eco_repair.tcl > "$out/eco_repair.log" 2>&1 || status=1
  grep '^eco_repair:' "$out/eco_repair.log" || true
  if [ ! -f "$out/repaired.odb" ]; then
    tail -30 "$out/eco_repair.log"
    echo "eco: no database written by the repair, see $out/eco_repair.log" >&2
    exit 1
  fi
  time_database "$out/repaired.odb" "$out/final"
  final=$out/final
else
  echo "eco: no hold miss or slew over its limit after the first pass"
  cp "$first/unfixed.txt" "$out/unfixed.txt"
  cp "$INPUT" "$out/repaired.odb"
fi

# Compare worst slack before and after the ECO, and fail on any miss
printf "%-8s %-3s %12s %12s %12s %12s\n" mode corner setup_before setup_after hold_before hold_after | tee "$out/summary.txt"
for corner in $corners; do
  for mode in $modes; do
    read -r _ _ _ setup_before _ _ _ hold_before _ _ < "$first/before/${mode}_${corner}.txt"
    read -r _ _ _ setup_after _ _ _ hold_after _ _ < "$final/${mode}_${corner}.txt"
    printf "%-8s %-3s %12s %12s %12s %12s\n" $mode $corner $setup_before $setup_after $hold_before $hold_after | tee -a "$out/summary.txt"
    if awk -v setup="$setup_after" -v hold="$hold_after" -v target=$hold_target 'BEGIN { exit !(setup < 0 || hold < target) }'; then
      echo "eco: $mode at $corner misses setup 0 or hold $hold_target ps after the ECO" >&2
      status=1
    fi
    if [ -s "$final/${mode}_${corner}_slew.txt" ]; then
      echo "eco: $mode at $corner has $(wc -l < "$final/${mode}_${corner}_slew.txt") pins over their slew limit after the ECO" >&2
      status=1
    fi
  done
done
if [ -s "$out/unfixed.txt" ]; then
  echo "eco: endpoints that delay cells cannot repair:" >&2
  cat "$out/unfixed.txt" >&2
  status=1
fi
exit $status
