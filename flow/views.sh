#!/bin/bash
# Mesquite hand-off views

set -euo pipefail
out=$STAGE_DIR
log=$out/log
design=$TOP
corners="SS TT FF"
modes="func shift capture mbist"
mkdir -p "$log"

# Remove the views of an earlier run
views="$design.gds $design.lef $design.v ${design}_pins.txt ${design}_scan_chains.txt ${design}_spares.txt"
for corner in $corners; do
  views="$views ${design}_$corner.lib ${design}_${corner}_early.lib ${design}_$corner.spef"
done
for mode in $modes; do
  views="$views ${design}_$mode.sdc"
done
for view in $views; do
  rm -f "$out/$view"
done
rm -f "$out/views.txt"

# Copy the layout and the netlist
echo "views: copying $GDS and $NETLIST"
cp "$GDS" "$out/$design.gds"
cp "$NETLIST" "$out/$design.v"

# Run one session and record its failure
status=0
session() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "views: $name"
  if env "$@" STAGE_DIR="$out" LOG_DIR="$log" $OPENROAD flow/views.tcl > "$log/$name.log" 2>&1; then
    echo "views: $name done in $(( $(date +%s) - start )) s"
  else
    echo "views: $name FAILED, see $log/$name.log" >&2
    tail -5 "$log/$name.log" >&2
    status=1
  fi
}

# Write the abstract, the pin table and the chain table
session abstract VIEW=abstract

# Write the spare cell view
echo "views: spares"
if ! env STAGE_DIR="$out" TOP="$design" INPUT="$INPUT" SPARE_USE="$SPARE_USE" $OPENROAD flow/spare_view.tcl > "$log/spares.log" 2>&1; then
  echo "views: spares FAILED, see $log/spares.log" >&2
  tail -5 "$log/spares.log" >&2
  status=1
fi

# Extract each corner and write its timing models, the corners side by side
# Each corner has a session of its own, because with several corners loaded the fast model takes the slow clock-to-output.
# The sessions share the thread count of OPENROAD, so that the run stays within it.
threads=$(echo "$OPENROAD" | sed -n 's/.*-threads \([0-9]*\).*/\1/p')
share=$(( ${threads:-3} / 3 ))
corner_openroad=$(echo "$OPENROAD" | sed "s/-threads [0-9]*/-threads $(( share > 0 ? share : 1 ))/")
for corner in $corners; do
  { OPENROAD=$corner_openroad session "model_$corner" VIEW=model CORNER=$corner; exit $status; } &
done
for corner in $corners; do
  wait -n || status=1
done

# Write each mode's constraints on the slow corner's wires
for mode in $modes; do
  session "sdc_$mode" VIEW=sdc CORNER=SS MODE=$mode
done

# Fail on a missing or empty view, and list the rest with their sizes
for view in $views; do
  if [ ! -s "$out/$view" ]; then
    echo "views: $out/$view is missing or empty" >&2
    status=1
  fi
done
if [ $status -ne 0 ]; then
  exit 1
fi
(cd "$out" && ls -l $views | awk '{printf "%12d  %s\n", $5, $9}') > "$out/views.txt"
echo "views: written to $out"
cat "$out/views.txt"
