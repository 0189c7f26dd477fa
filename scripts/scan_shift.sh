#!/bin/bash
# Scan shift simulation through every chain

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
command="scripts/scan_shift.sh $*"
netlist=${1:-build/flow/final/final.v}
chain_list=${2:-build/flow/scan/chains.txt}
shift 2 2> /dev/null || shift $#
extra="$*"
skews=${SKEWS:-"0 0.4 -0.4"}
limit=${TIME_LIMIT:-900}
checks=${WORK_DIR:-build/checks}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$chain_list" $extra; do
  [ -f "$file" ] || fail "missing $file"
done

# Check the expected IDCODE, read before the chains are loaded
# It has no default, because a check run against the other revision's value must fail rather than pass on a guess.
[ -n "${IDCODE:-}" ] || fail "IDCODE is not set: give the revision's expected TAP IDCODE, such as IDCODE=0x54D5101F"
[[ $IDCODE =~ ^0x[0-9A-Fa-f]{8}$ ]] || fail "IDCODE=$IDCODE is not 0x followed by 8 hex digits"
if [ -n "${RESULTS:-}" ]; then
  [ -n "${REVISION:-}" ] || fail "REVISION is not set: name the revision for the table in $RESULTS, such as REVISION=1.1"
  [[ $REVISION =~ ^[0-9]+\.[0-9]+$ ]] || fail "REVISION=$REVISION is not a revision number such as 1.1"
fi
echo "scan_shift: expecting IDCODE $IDCODE"
name=$(basename "$netlist" .v)
work=$checks/scan_shift/$name
mkdir -p "$work"

# Turn the chain list into name, port, flops, lockups and inversion per chain
# Each chain's cell lines must agree with its header.
awk '
  /^chain / {
    if (name != "" && (flop_lines != flops || lockup_lines != lockups)) bad = bad " " name
    name = $2; flops = $4; lockups = $6; flop_lines = 0; lockup_lines = 0
    port = $10; gsub(/.*\[|\]/, "", port)
    print name, port, flops, lockups, $NF
    next
  }
  /^#/ || NF == 0 { next }
  $2 == "flop" { flop_lines++ }
  $2 == "lockup" { lockup_lines++ }
  END {
    if (name != "" && (flop_lines != flops || lockup_lines != lockups)) bad = bad " " name
    if (bad != "") { print "chains whose cells disagree with their header:" bad > "/dev/stderr"; exit 1 }
  }
' "$chain_list" > "$work/chains.expect" || fail "chain list $chain_list is inconsistent"
chains=$(wc -l < "$work/chains.expect")
[ "$chains" -gt 0 ] || fail "no chains in $chain_list"
flops=$(awk '{ total += $3 } END { print total }' "$work/chains.expect")
echo "scan_shift: $chains chains, $flops flops in $chain_list"

# Build the netlist with the kit's cells and the macro models
cells="$checks/cells/asap7_cells.v"
python3 scripts/asap7_models.py "$cells" || fail "no cell models"
echo "scan_shift: building $netlist with Icarus"
start=$(date +%s)
iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb tests/checks/scan_shift_tb.sv \
  "$cells" tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv $extra "$netlist" > "$work/build.log" 2>&1 ||
  { grep -v "constant selects" "$work/build.log" | tail -20; fail "Icarus build of $netlist"; }
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# Shift at each clk to hclk pin skew, one simulation per skew in parallel
rm -f "$work"/skew_*
for skew in $skews; do
  echo "scan_shift: shifting with hclk $skew ns after clk"
  ( timeout "$limit" vvp -n "$work/sim.vvp" +chains="$work/chains.expect" +skew_ns="$skew" +idcode="${IDCODE#0x}" > "$work/skew_$skew.log" 2>&1
    echo $? > "$work/skew_$skew.status" ) &
done

# Report progress until every skew has finished
while [ -n "$(jobs -rp)" ]; do
  sleep 30
  for skew in $skews; do
    latest=$(grep "shift cycles at" "$work/skew_$skew.log" 2> /dev/null | tail -1)
    echo "scan_shift: hclk $skew ns after clk: ${latest:-starting}"
  done
done
wait

# Report each skew
passed=0
runs=0
for skew in $skews; do
  runs=$(( runs + 1 ))
  status=$(cat "$work/skew_$skew.status")
  echo "scan_shift: hclk $skew ns after clk"
  grep -E "ERROR|^SCAN|^IDCODE" "$work/skew_$skew.log" | head -40
  [ "$status" -eq 124 ] && echo "SCAN SHIFT FAIL: simulation passed the $limit s limit"
  [ "$status" -ne 0 ] && continue
  grep "^SCAN SHIFT" "$work/skew_$skew.log" | tail -1 | grep -q "^SCAN SHIFT PASS" && passed=$(( passed + 1 ))
done

# Tabulate every chain at every skew
table=ok
if [ -n "${RESULTS:-}" ]; then
  mkdir -p "$RESULTS"
  python3 scripts/result_tables.py scan --work "$work" --skews "$skews" --netlist "$netlist" \
    --command "$command" --revision "$REVISION" --idcode "$IDCODE" --output "$RESULTS/scan_shift.rst" || table=missing
fi

# Judge all skews
echo "scan_shift: finished in $(( $(date +%s) - start )) s"
[ $table = ok ] || fail "$passed of $runs skews passed on $netlist, and no result table was written to $RESULTS"
if [ $passed -eq $runs ]; then
  echo "SCAN SHIFT PASS: $chains chains, $flops flops, at $runs skews on $netlist"
else
  echo "SCAN SHIFT FAIL: $passed of $runs skews passed on $netlist"
  exit 1
fi
