#!/bin/bash
# Mesquite timing ECO

set -euo pipefail
out=$STAGE_DIR
threads=${THREADS:-4}
modes="func shift capture mbist"
corners="SS FF"
mkdir -p "$out"

# Copy the sequential Liberty without the clock gates' conditions
# OpenSTA passes no edge through an ICG whose enable or test enable is held at 1, so shift mode would leave the gated registers untimed.
mkdir -p "$out/liberty"
for corner in $corners; do
  for flavor in L R; do
    name=asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
    sed 's/^ *when : "(ENA) + (!ENA \* SE)";$//' "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" > "$out/liberty/$name"
    if cmp -s "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" "$out/liberty/$name"; then
      echo "eco: no clock gate condition found in $name" >&2
      exit 1
    fi
  done
done

# Extract a database and time every mode at each corner, some sessions at a time
time_database() {
  local database=$1 folder=$2
  mkdir -p "$folder"
  echo "eco: extracting $database"
  env STAGE_DIR="$folder" INPUT="$database" openroad -no_init -no_splash -exit -threads "$threads" flow/eco_parasitics.tcl > "$folder/parasitics.log" 2>&1 || {
    tail -20 "$folder/parasitics.log"; echo "eco: extraction of $database failed" >&2; return 1; }
  local pids=() mode corner status=0
  for corner in $corners; do
    for mode in $modes; do
      echo "eco: timing $mode at $corner"
      rm -f "$folder/${mode}_${corner}.txt"
      env STAGE_DIR="$folder" INPUT="$database" SPEF="$folder/parasitics.spef" LIBERTY_DIR="$out/liberty" MODE=$mode CORNER=$corner \
        openroad -no_init -no_splash -exit -threads 1 flow/eco_timing.tcl > "$folder/${mode}_${corner}.log" 2>&1 &
      pids+=($!)
      if [ ${#pids[@]} -ge "$threads" ]; then
        wait "${pids[0]}" || true
        pids=("${pids[@]:1}")
      fi
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || true
  done
  : > "$folder/summary.txt"
  for corner in $corners; do
    for mode in $modes; do
      if [ -s "$folder/${mode}_${corner}.txt" ]; then
        cat "$folder/${mode}_${corner}.txt" >> "$folder/summary.txt"
      else
        echo "eco: no result for $mode at $corner, see $folder/${mode}_${corner}.log" >&2
        status=1
      fi
    done
  done
  rm -f "$folder/parasitics.spef"
  return $status
}

# Time the routed database
time_database "$INPUT" "$out/before"

# Insert the delay cells and route them
# A failed ECO still leaves its database, which is timed below for the record.
echo "eco: repairing"
eco_status=0
rm -f "$out/eco.odb"
env STAGE_DIR="$out" INPUT="$INPUT" BEFORE="$out/before" openroad -no_init -no_splash -exit -threads "$threads" flow/eco.tcl > "$out/eco.log" 2>&1 || eco_status=1
grep '^eco:' "$out/eco.log" || true
if [ ! -f "$out/eco.odb" ]; then
  tail -30 "$out/eco.log"
  echo "eco: no database written, see $out/eco.log" >&2
  exit 1
fi

# Time the repaired database
time_database "$out/eco.odb" "$out/after"

# Repair the hold misses and the slews over their limit that the full route left, with every other wire held, and time the result
# The full route lays every clock and signal wire anew, which can move a hold slack by several ps after it was planned.
hold_target=5.0
final=$out/after
rm -f "$out/eco_route.odb"
if awk -v target=$hold_target '$8 < target { found = 1 } END { exit !found }' "$out/after/summary.txt" || \
   [ -n "$(cat "$out"/after/*_slew.txt)" ]; then
  echo "eco: repairing hold and slew on the routed database"
  mv "$out/eco.odb" "$out/eco_route.odb"
  env STAGE_DIR="$out" INPUT="$out/eco_route.odb" TIMING="$out/after" openroad -no_init -no_splash -exit -threads "$threads" flow/eco_repair.tcl > "$out/eco_repair.log" 2>&1 || eco_status=1
  grep '^eco_repair:' "$out/eco_repair.log" || true
  if [ ! -f "$out/eco.odb" ]; then
    tail -30 "$out/eco_repair.log"
    echo "eco: no database written by the repair, see $out/eco_repair.log" >&2
    exit 1
  fi
  time_database "$out/eco.odb" "$out/final"
  final=$out/final
fi

# Compare worst slack before and after, and fail on any miss
status=$eco_status
printf "%-8s %-3s %12s %12s %12s %12s\n" mode corner setup_before setup_after hold_before hold_after | tee "$out/summary.txt"
for corner in $corners; do
  for mode in $modes; do
    read -r _ _ _ setup_before _ _ _ hold_before _ _ < "$out/before/${mode}_${corner}.txt"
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
