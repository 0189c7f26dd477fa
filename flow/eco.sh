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

# Load the timing runs
liberty_dir=$out/liberty
source flow/eco_time.sh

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

exit $eco_status
