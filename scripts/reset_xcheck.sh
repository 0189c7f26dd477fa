#!/bin/bash
# Four-state reset simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
targets=${*:-rtl}
command="scripts/reset_xcheck.sh $targets"
run_ns=${RUN_NS:-2000}
limit=${TIME_LIMIT:-1800}

# Report a failure and end the run, or the script outside a run
# Inside a run the verdict is kept for the table and the final judgement.
fail() {
  echo "RESET XCHECK FAIL: $*"
  [ -n "${work:-}" ] && echo "RESET XCHECK FAIL: $*" > "$work/verdict"
  exit 1
}

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Simulate one design: the RTL, a copy of it in a folder, or a netlist
# The run is a subshell, so that a failure ends this design alone.
run() (
  target=$1
  work=$2
  models="tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv"
  if [ "$target" = rtl ] || [ -d "$target" ]; then
    folder=$target
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
    if [ "$folder" != rtl ]; then
      design=$(for file in $design; do echo "$folder/$(basename $file)"; done)
    fi
    sources="tb/models/ICGx1_ASAP7_75t_R.sv $models $design"
  elif [ -f "$target" ]; then
    cells="build/checks/cells/asap7_cells.v"
    python3 scripts/asap7_models.py "$cells" || fail "no cell models"
    sources="$cells $models $target"
  else
    fail "no RTL folder or netlist at $target"
  fi
  for file in $sources; do
    [ -f "$file" ] || fail "missing $file"
  done

  # Build the bench with Icarus
  echo "reset_xcheck: building $target with Icarus"
  start=$(date +%s)
  iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb tests/checks/reset_xcheck_tb.sv $sources > "$work/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -v "constant selects" "$work/build.log" | tail -20
    fail "Icarus build of $target"
  fi
  echo "reset_xcheck: built in $(( $(date +%s) - start )) s"

  # Simulate from an unknown start
  echo "reset_xcheck: simulating $run_ns ns from the start of the resets"
  timeout "$limit" vvp -n "$work/sim.vvp" +run_ns="$run_ns" | tee "$work/run.log"
  status=${PIPESTATUS[0]}
  [ $status -eq 124 ] && fail "simulation passed the $limit s limit"
  [ $status -ne 0 ] && fail "simulation stopped with status $status"
  echo "reset_xcheck: finished in $(( $(date +%s) - start )) s"
  assertions=$(grep -c "^ERROR:" "$work/run.log")
  [ "$assertions" -ne 0 ] && fail "$assertions assertion failures in the design"
  verdict=$(grep "^RESET XCHECK" "$work/run.log" | tail -1)
  echo "${verdict:-RESET XCHECK FAIL: no verdict from the bench}" > "$work/verdict"
  [[ $verdict == "RESET XCHECK PASS"* ]]
)

# Run each design in its own folder
passed=0
runs=0
listed=""
designs=""
for target in $targets; do
  if [ "$target" = rtl ] || [ -d "$target" ]; then
    name=$(basename "$target")
  else
    name=netlist_$(basename "$target" .v)
  fi
  work=build/checks/reset_xcheck/$name
  mkdir -p "$work"
  rm -f "$work/run.log" "$work/verdict"
  runs=$(( runs + 1 ))
  run "$target" "$work" && passed=$(( passed + 1 ))
  listed="$listed $target=$work"
  designs="$designs $target"
done
work=

# Tabulate every run
table=ok
if [ -n "${RESULTS:-}" ]; then
  mkdir -p "$RESULTS"
  python3 scripts/result_tables.py reset --command "$command" --output "$RESULTS/reset.rst" $listed || table=missing
fi

# Judge all runs
[ $table = ok ] || fail "$passed of $runs runs passed on$designs, and no result table was written to $RESULTS"
if [ $passed -eq $runs ]; then
  echo "RESET XCHECK PASS: $passed of $runs runs on$designs"
else
  echo "RESET XCHECK FAIL: $passed of $runs runs passed on$designs"
  exit 1
fi
