#!/usr/bin/env bash
# Front end clock gate unit test

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/gating"
work=${GATING_WORK:-/var/cache/mesquite-work/gating_unit}
# Take another source folder with RTL=dir
rtl=${RTL:-$root/rtl}
scenarios="steady gaps config reset restart mbist mixed"
lane_counts=${GATING_LANES:-"4 8"}

# Run every patch in faults/ with run.sh --faults and require a failing check from each
if [ "${1:-}" = "--faults" ]; then
  caught=0
  total=0
  for patch in "$here"/faults/*.patch; do
    name=$(basename "$patch" .patch)
    total=$((total + 1))
    echo "== fault $name"
    log="$work/fault_$name.log"
    mkdir -p "$work"
    "$0" --fault "$name" > "$log" 2>&1
    code=$?
    grep -E "^(==|SCENARIO|MISMATCH)" "$log" | head -40
    if [ $code -ne 0 ] && grep -q "^SCENARIO .* FAIL" "$log" && ! grep -q "build failed\|patch failed" "$log"; then
      echo "fault $name caught"
      caught=$((caught + 1))
    else
      echo "fault $name NOT caught (exit $code, see $log)"
    fi
  done
  echo "faults caught: $caught of $total"
  if [ $total -gt 0 ] && [ $caught -eq $total ]; then
    echo "GATING FAULTS CAUGHT"
    exit 0
  fi
  echo "GATING FAULTS MISSED"
  exit 1
fi

# Patch a copy of the sources with run.sh --fault NAME, which must then fail
label=main
if [ "${1:-}" = "--fault" ]; then
  label="fault_${2:-}"
  patch_file="$here/faults/${2:-}.patch"
  if [ ! -f "$patch_file" ]; then
    echo "missing $patch_file"
    echo "GATING UNIT FAIL"
    exit 1
  fi
  rm -rf "$work/$label/src"
  mkdir -p "$work/$label/src"
  cp -r "$rtl" "$work/$label/src/rtl"
  echo "== applying $(basename "$patch_file") to a copy of $rtl"
  if ! patch -p1 -d "$work/$label/src" < "$patch_file"; then
    echo "patch failed"
    echo "GATING UNIT FAIL"
    exit 1
  fi
  rtl="$work/$label/src/rtl"
elif [ $# -gt 0 ]; then
  echo "unknown argument $1"
  echo "GATING UNIT FAIL"
  exit 1
fi

# Collect the sources
sources="$rtl/mq_front.sv $rtl/mq_capture.sv $rtl/mq_reader.sv $rtl/mq_lane.sv $rtl/mq_stat_tree.sv
  $rtl/mq_stat_sum.sv $rtl/mq_window_ram.sv $rtl/mq_clock_gate.sv
  $root/tb/models/fakeram7_256x32.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv $here/tb_gating.sv"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "GATING UNIT FAIL"
    exit 1
  fi
done

status=0
summary=""
for lanes in $lane_counts; do
  # Build the testbench without C++ optimization, which cuts the build from minutes to one
  dir="$work/$label/l$lanes"
  echo "== building LANES=$lanes from $rtl"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -GLANES=$lanes --top-module tb_gating -Mdir "$dir/obj" -o tb_gating $sources \
      > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "build failed for LANES=$lanes"
    status=1
    continue
  fi

  # Run every scenario
  for scenario in $scenarios; do
    echo "== LANES=$lanes scenario $scenario"
    log="$dir/$scenario.log"
    timeout 300 "$dir/obj/tb_gating" +scenario=$scenario +seed=$((lanes * 100 + 7)) > "$log" 2>&1
    code=$?
    grep -E "^(MISMATCH|  gated|  ungated|RESULT|SCENARIO|FAIL)" "$log" | head -60

    # Require a clean exit, the pass line and checked uses
    uses=$(sed -n 's/.*capture_uses=\([0-9]*\).*lane_term_uses=\([0-9]*\).*/\1 \2/p' "$log")
    if [ $code -ne 0 ] || ! grep -q "^SCENARIO $scenario LANES=$lanes PASS" "$log"; then
      echo "scenario $scenario at LANES=$lanes failed (exit $code)"
      summary="$summary\n  LANES=$lanes $scenario FAIL"
      status=1
    elif [ -z "$uses" ] || [ "${uses% *}" -eq 0 ] || [ "${uses#* }" -eq 0 ]; then
      echo "scenario $scenario at LANES=$lanes checked no use cycles"
      summary="$summary\n  LANES=$lanes $scenario FAIL (no uses)"
      status=1
    else
      summary="$summary\n  LANES=$lanes $scenario pass"
    fi
  done
done

echo "== summary"
printf "$summary\n"
if [ $status -eq 0 ]; then
  echo "GATING UNIT PASS"
else
  echo "GATING UNIT FAIL"
fi
exit $status
