#!/bin/bash
# Four-state reset simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
targets=${*:-rtl}
command="scripts/reset_xcheck.sh $targets"
run_ns=${RUN_NS:-2000}
limit=${TIME_LIMIT:-1800}
design_list=${DESIGN:-design.json}
checks=${WORK_DIR:-build/checks}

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

# Check the expected identity of the revision
# None has a default, because a check run against the other revision's values must fail rather than pass on a guess.
[ -n "${IDCODE:-}" ] || fail "IDCODE is not set: give the revision's expected TAP IDCODE, such as IDCODE=0x54D5101F"
[[ $IDCODE =~ ^0x[0-9A-Fa-f]{8}$ ]] || fail "IDCODE=$IDCODE is not 0x followed by 8 hex digits"
[ -n "${ID_VERSION:-}" ] || fail "ID_VERSION is not set: give the revision's expected ID register version (bits 15 to 8), such as ID_VERSION=0x02"
[[ $ID_VERSION =~ ^0x[0-9A-Fa-f]{2}$ ]] || fail "ID_VERSION=$ID_VERSION is not 0x followed by 2 hex digits"
if [ -n "${RESULTS:-}" ]; then
  [ -n "${REVISION:-}" ] || fail "REVISION is not set: name the revision for the table in $RESULTS, such as REVISION=1.1"
  [[ $REVISION =~ ^[0-9]+\.[0-9]+$ ]] || fail "REVISION=$REVISION is not a revision number such as 1.1"
fi
echo "reset_xcheck: expecting IDCODE $IDCODE and ID version $ID_VERSION, design list $design_list"

# Read the RTL and the models from the design list
# The models come from the bench's models folder, so that a patched copy brings its own.
[ -f "$design_list" ] || fail "no design list at $design_list"
read_design() {
  python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "rtl":
    print(" ".join(design["files"]))
else:
    print(os.path.join(os.path.dirname(design["bench"]["files"][0]), "models"))
' "$design_list" "$1"
}
rtl=$(read_design rtl) || fail "cannot read the RTL files from $design_list"
model_dir=$(read_design models) || fail "cannot read the bench folder from $design_list"
[ -n "$rtl" ] || fail "$design_list lists no RTL"

# Simulate one design: the RTL, a copy of it in a folder, or a netlist
# The run is a subshell, so that a failure ends this design alone.
run() (
  target=$1
  work=$2
  models="$model_dir/fakeram7_256x32.sv $model_dir/fakeram_256x64.sv"
  if [ "$target" = rtl ]; then
    sources="$model_dir/ICGx1_ASAP7_75t_R.sv $models $rtl"
  elif [ -d "$target" ]; then
    design=$(for file in $rtl; do echo "$target/$(basename $file)"; done)
    sources="$model_dir/ICGx1_ASAP7_75t_R.sv $models $design"
  elif [ -f "$target" ]; then
    cells="$checks/cells/asap7_cells.v"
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
  timeout "$limit" vvp -n "$work/sim.vvp" +run_ns="$run_ns" +idcode="${IDCODE#0x}" +id_version="${ID_VERSION#0x}" | tee "$work/run.log"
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
  work=$checks/reset_xcheck/$name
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
  python3 scripts/result_tables.py reset --command "$command" --revision "$REVISION" --idcode "$IDCODE" \
    --id-version "$ID_VERSION" --design-list "$design_list" --models "$model_dir" --output "$RESULTS/reset.rst" $listed || table=missing
fi

# Judge all runs
[ $table = ok ] || fail "$passed of $runs runs passed on$designs, and no result table was written to $RESULTS"
if [ $passed -eq $runs ]; then
  echo "RESET XCHECK PASS: $passed of $runs runs on$designs"
else
  echo "RESET XCHECK FAIL: $passed of $runs runs passed on$designs"
  exit 1
fi
