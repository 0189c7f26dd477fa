#!/bin/bash
# TAP and MBIST simulation on a netlist

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
command="scripts/mbist_netlist.sh $*"
target=${1:-}
design_list=${DESIGN:-design.json}
checks=${WORK_DIR:-build/checks}
jobs=${JOBS:-3}
limit=${TIME_LIMIT:-600}

fail() {
  echo "MBIST NETLIST FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$target" ] || fail "usage: scripts/mbist_netlist.sh NETLIST.v (or rtl)"

# Check the expected identity of the revision
# It has no default, because a check run against the other revision's value must fail rather than pass on a guess.
[ -n "${IDCODE:-}" ] || fail "IDCODE is not set: give the revision's expected TAP IDCODE, such as IDCODE=0x54D5101F"
[[ $IDCODE =~ ^0x[0-9A-Fa-f]{8}$ ]] || fail "IDCODE=$IDCODE is not 0x followed by 8 hex digits"
if [ -n "${RESULTS:-}" ]; then
  [ -n "${REVISION:-}" ] || fail "REVISION is not set: name the revision for the tables in $RESULTS, such as REVISION=1.1"
  [[ $REVISION =~ ^[0-9]+\.[0-9]+$ ]] || fail "REVISION=$REVISION is not a revision number such as 1.1"
fi
echo "mbist_netlist: expecting IDCODE $IDCODE, design list $design_list"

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
model_dir=$(read_design models) || fail "cannot read the bench folder from $design_list"
good=${GOOD_MODELS:-$model_dir}
defective=${DEFECT_MODELS:-$model_dir/defective}
for file in $good/fakeram7_256x32.sv $good/fakeram_256x64.sv $defective/fakeram7_256x32.sv $defective/fakeram_256x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$target" = rtl ]; then
  name=rtl
  rtl=$(read_design rtl) || fail "cannot read the RTL files from $design_list"
  [ -n "$rtl" ] || fail "$design_list lists no RTL"
  design="$model_dir/ICGx1_ASAP7_75t_R.sv $rtl"
else
  [ -f "$target" ] || fail "no netlist at $target"
  name=netlist_$(basename "$target" .v)
  cells="$checks/cells/asap7_cells.v"
  python3 scripts/asap7_models.py "$cells" || fail "no cell models"
  design="$cells $target"
fi
work=$checks/mbist_netlist/$name
rm -rf "$work"
mkdir -p "$work"

# Build one simulation per set of macro models
echo "mbist_netlist: building $target with Icarus, three sets of macro models"
start=$(date +%s)
build() {
  iverilog -g2012 -o "$work/$1.vvp" -s mbist_netlist_tb tests/checks/mbist_netlist_tb.sv $2 $3 $design > "$work/$1.build.log" 2>&1 ||
    { grep -v "constant selects" "$work/$1.build.log" | tail -20; echo "build $1 failed"; return 1; }
}
build good "$good/fakeram7_256x32.sv" "$good/fakeram_256x64.sv" &
build window "$defective/fakeram7_256x32.sv" "$good/fakeram_256x64.sv" &
build log "$good/fakeram7_256x32.sv" "$defective/fakeram_256x64.sv" &
for job in $(jobs -p); do
  wait $job || fail "Icarus build of $target"
done
echo "mbist_netlist: built in $(( $(date +%s) - start )) s"

# List the runs: simulation, defective instance, expected fail bits
runs="good - 000"
for ram in 0 1 2 3 4 5 6 7; do
  runs="$runs window g_ram[$ram]. $(printf %03x $(( 1 << ram )))"
done
runs="$runs log u_ram_low. 100 log u_ram_high. 200"

# Run each case, a few at a time
simulate() {
  local sim=$1 defect=$2 expect=$3
  local log="$work/$sim.${defect//[^a-z0-9_]/}.log"
  local plusargs="+expect_fail=$expect +idcode=${IDCODE#0x}"
  [ "$defect" != - ] && plusargs="$plusargs +defect=$defect"
  local begin=$(date +%s)
  timeout "$limit" vvp -n "$work/$sim.vvp" $plusargs > "$log" 2>&1
  local status=$?
  local verdict=$(grep "^MBIST NETLIST" "$log" | tail -1)
  local marked=$(grep -c "^defective macro" "$log")
  if [ $status -eq 124 ]; then
    verdict="MBIST NETLIST FAIL: passed the $limit s limit"
  elif [ $status -ne 0 ] || [ -z "$verdict" ]; then
    verdict="MBIST NETLIST FAIL: simulation stopped with status $status"
  elif grep -q "^ERROR:" "$log"; then
    verdict="MBIST NETLIST FAIL: assertion failures in the design"
  elif [ "$defect" != - ] && [ "$marked" -ne 1 ]; then
    verdict="MBIST NETLIST FAIL: $marked instances match +defect=$defect, expected one"
  fi
  echo "mbist_netlist: $sim models, defect $defect, expect $expect: $verdict ($(( $(date +%s) - begin )) s, $(basename "$log"))"
}
export -f simulate
export work limit IDCODE
echo "$runs" | xargs -n 3 -P "$jobs" bash -c 'simulate "$@"' _ | tee "$work/summary.log"

# Tabulate the MBIST runs and the TAP steps
table=ok
if [ -n "${RESULTS:-}" ]; then
  mkdir -p "$RESULTS"
  python3 scripts/result_tables.py mbist --work "$work" --runs 11 --netlist "$target" --command "$command" \
    --revision "$REVISION" --idcode "$IDCODE" --design-list "$design_list" --models "$good $defective" \
    --output "$RESULTS/mbist.rst" --tap-output "$RESULTS/tap.rst" || table=missing
fi

# Judge all runs
total=$(grep -c "^mbist_netlist:" "$work/summary.log")
passed=$(grep -c "MBIST NETLIST PASS" "$work/summary.log")
echo "mbist_netlist: finished in $(( $(date +%s) - start )) s"
[ $table = ok ] || fail "$passed of 11 runs passed on $target, and no result tables were written to $RESULTS"
if [ "$total" -eq 11 ] && [ "$passed" -eq 11 ]; then
  echo "MBIST NETLIST PASS: $passed of 11 runs on $target"
else
  echo "MBIST NETLIST FAIL: $passed of 11 runs passed on $target"
  exit 1
fi
