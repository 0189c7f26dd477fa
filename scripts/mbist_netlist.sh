#!/bin/bash
# TAP and MBIST simulation on a netlist

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
command="scripts/mbist_netlist.sh $*"
target=${1:-}
good=${GOOD_MODELS:-tb/models}
defective=${DEFECT_MODELS:-tb/models/defective}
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
for file in $good/fakeram7_256x32.sv $good/fakeram_256x64.sv $defective/fakeram7_256x32.sv $defective/fakeram_256x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$target" = rtl ]; then
  name=rtl
  design="tb/models/ICGx1_ASAP7_75t_R.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" || fail "cannot read design.json"
else
  [ -f "$target" ] || fail "no netlist at $target"
  name=netlist_$(basename "$target" .v)
  cells="build/checks/cells/asap7_cells.v"
  python3 scripts/asap7_models.py "$cells" || fail "no cell models"
  design="$cells $target"
fi
work=build/checks/mbist_netlist/$name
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
  local plusargs="+expect_fail=$expect"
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
export work limit
echo "$runs" | xargs -n 3 -P "$jobs" bash -c 'simulate "$@"' _ | tee "$work/summary.log"

# Tabulate the MBIST runs and the TAP steps
table=ok
if [ -n "${RESULTS:-}" ]; then
  mkdir -p "$RESULTS"
  python3 scripts/result_tables.py mbist --work "$work" --runs 11 --netlist "$target" --command "$command" \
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
