#!/bin/bash
# Mesquite Liberty read-back

set -euo pipefail
views=${VIEWS:-build/flow/views}
input=${INPUT:-build/flow/final/final.odb}
out=${OUT:-build/flow/readback}
openroad_command=${OPENROAD:-openroad -no_init -no_splash -exit -threads 4}
corners="SS FF"
mkdir -p "$out"
rm -f "$out"/figures_* "$out/liberty_readback.txt"

# Run one session, flat or model, and stop on its failure
session() {
  local side=$1 corner=$2
  shift 2
  local log=$out/${side}_$corner.log
  local start=$(date +%s)
  echo "readback: $side timing at $corner"
  if ! env SIDE=$side CORNER=$corner VIEWS="$views" INPUT="$input" FIGURES="$out/figures_$corner" "$@" scripts/liberty_readback.tcl > "$log" 2>&1; then
    grep -v 'Warning 1212' "$log" | tail -5 >&2
    echo "readback: FAILED, the $side session at $corner could not read its figures, see $log" >&2
    exit 1
  fi
  grep '^readback: [a-z_]* *\(setup\|hold\)' "$log" | sed "s/^readback:/readback: $side $corner/"
  echo "readback: $side timing at $corner done in $(( $(date +%s) - start )) s"
}

# Time the flat layout first, because it picks the worst port of each arc for the model
for corner in $corners; do
  session flat $corner $openroad_command
  session model $corner sta -no_init -no_splash -exit
done

# Pair the figures and take the reference shift out of each difference
# The flat budgets count from a register's clock pin and the model's from its clock pin, so the difference holds that offset with the sign of the check.
table=$out/liberty_readback.txt
for corner in $corners; do
  awk -v corner=$corner '
    FNR == NR { model[$1 " " $2 " " $4] = $5; model_reference[$1 " " $2 " " $4] = $6; next }
    {
      key = $1 " " $2 " " $4
      number = "^-?[0-9]+[.][0-9]+$"
      if (!(key in model) || model[key] !~ number || model_reference[key] !~ number || $5 !~ number || $6 !~ number) {
        print "readback: no model figure for " key " at " corner > "/dev/stderr"
        failed = 1
        exit 1
      }
      sign = ($3 == "output") == ($2 == "setup") ? 1 : -1
      shift = sign * ($6 - model_reference[key])
      difference = $5 - model[key]
      printf "%-9s %-6s %-15s %-6s %9.2f %9.2f %11.2f %9.2f %9.2f\n", $1, $2, $4, corner, model[key], $5, difference, shift, difference - shift
      rows++
    }
    END { if (!failed && rows != 6) { print "readback: " rows + 0 " flat figures at " corner ", not 6" > "/dev/stderr"; exit 1 } }
  ' "$out/figures_$corner.model" "$out/figures_$corner.flat" >> "$table.rows" || { rm -f "$table.rows"; exit 1; }
done
{
  printf "%-9s %-6s %-15s %-6s %9s %9s %11s %9s %9s\n" arc check port corner model_ps flat_ps difference reference rest
  cat "$table.rows"
} > "$table"
rm -f "$table.rows"
echo "readback: written $table"
cat "$table"
