#!/bin/bash
# Scan setting fault

set -u
settings=$1
output=$2
name=$3
value=$4
[ -f "$settings" ] || { echo "scan_setting: no settings at $settings"; exit 1; }
mkdir -p "$(dirname "$output")"

# Give one setting another value in a copy of the settings
awk -v name="$name" -v value="$value" '
  $1 == "set" && $2 == name { print "set " name " " value; changed++; next }
  { print }
  END { if (changed != 1) { print "scan_setting: " changed + 0 " lines set " name ", expected one" > "/dev/stderr"; exit 1 } }
' "$settings" > "$output" || exit 1
echo "scan_setting: $name set to $value in $output"
