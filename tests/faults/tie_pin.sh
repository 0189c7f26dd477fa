#!/bin/bash
# Netlist pin tie

set -u
netlist=$1
output=$2
instance=$3
pin=$4
[ -f "$netlist" ] || { echo "tie_pin: no netlist at $netlist"; exit 1; }
mkdir -p "$(dirname "$output")"

# Tie one pin of one instance low in a copy of the netlist
awk -v instance="$instance" -v pin="$pin" '
  index($0, "\\" instance " ") || index($0, " " instance " (") { inside = 1 }
  inside && sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)") { tied++ }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (tied != 1) { print "tie_pin: " tied + 0 " pins " pin " of " instance " tied, expected one" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$output" || exit 1
echo "tie_pin: $instance pin $pin tied low in $output"
