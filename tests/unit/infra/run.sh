#!/usr/bin/env bash
# Infrastructure unit tests

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-build/infra/unit}
threads=${THREADS:-2}
track=${TRACK:-}
failures=0
cases=0

# Build one testbench with Verilator
build_bench() {
  local name=$1 top=$2
  shift 2
  echo "build $name"
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
      --top-module "$top" -Mdir "$build/$name" "$@" > "$build/$name.log" 2>&1; then
    echo "  build of $name failed, see $build/$name.log"
    return 1
  fi
}

# Run one case and compare the verdict with the expected one
# A case whose program is missing fails whatever verdict was expected.
run_case() {
  local name=$1 expect=$2
  shift 2
  cases=$((cases + 1))
  local log="$build/$name.run.log"
  if ! command -v "$1" > /dev/null; then
    echo "case $name: cannot run, $1 is missing"
    failures=$((failures + 1))
    return
  fi
  local verdict=fail
  timeout 120 "$@" > "$log" 2>&1
  if tail -n 20 "$log" | grep -q "TEST PASS" && ! grep -q "FAIL" "$log"; then
    verdict=pass
  fi
  grep -E "^  FAIL|TEST (PASS|FAIL)" "$log" | head -n 8 | sed 's/^/    /'
  if [ "$verdict" = "$expect" ]; then
    echo "case $name: $verdict as expected"
  else
    echo "case $name: $verdict, expected $expect"
    failures=$((failures + 1))
  fi
}

# Pick the filter source for the top level
# TRACK names a replacement for the filter group while the real one is not ready.
filter=(rtl/mq_track.sv)
skip=" rtl/mq_track.sv "
if [ -n "$track" ]; then
  filter=("$track")
  skip=" rtl/mq_track.sv rtl/mq_kalman.sv rtl/mq_mul_array.sv rtl/mq_recip.sv rtl/mq_cordic.sv rtl/mq_jones.sv "
  echo "using $track for mq_track"
fi
rtl=()
for file in rtl/*.sv; do
  case "$skip" in
    *" $file "*) continue ;;
  esac
  rtl+=("$file")
done
good=(tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)
defective=(tb/models/defective/fakeram7_256x32.sv tb/models/defective/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)
memories=(rtl/mq_mbist.sv rtl/mq_window_ram.sv rtl/mq_log_ram.sv rtl/mq_clock_gate.sv)

# Test the TAP
build_bench tap tb_tap tests/unit/infra/tb_tap.sv rtl/mq_tap.sv
run_case tap pass "$build/tap/Vtb_tap"
run_case tap_bad_instruction fail "$build/tap/Vtb_tap" +bad_tdi

# Test the posterior log and its trigger
build_bench log tb_log tests/unit/infra/tb_log.sv rtl/mq_log.sv rtl/mq_log_ram.sv rtl/mq_clock_gate.sv "${good[@]}"
run_case log pass "$build/log/Vtb_log"
run_case log_bad_threshold fail "$build/log/Vtb_log" +bad_threshold

# Test MBIST against good and defective macros
build_bench mbist_good tb_mbist tests/unit/infra/tb_mbist.sv "${memories[@]}" "${good[@]}"
build_bench mbist_defective tb_mbist tests/unit/infra/tb_mbist.sv "${memories[@]}" "${defective[@]}"
run_case mbist_good pass "$build/mbist_good/Vtb_mbist"
run_case mbist_window3 pass "$build/mbist_defective/Vtb_mbist" "+defect=g_window[3]" +expect_fail=008
run_case mbist_log1 pass "$build/mbist_defective/Vtb_mbist" "+defect=g_log[1]" +expect_fail=200
run_case mbist_all pass "$build/mbist_defective/Vtb_mbist" +expect_fail=3ff
run_case mbist_defect_unexpected fail "$build/mbist_defective/Vtb_mbist" "+defect=g_window[6]"

# Repeat the TAP and MBIST benches in four-state simulation
echo "build four-state benches with Icarus"
rm -rf "$build/icarus"
mkdir -p "$build/icarus"
if iverilog -g2012 -o "$build/icarus/tap" tests/unit/infra/tb_tap.sv rtl/mq_tap.sv > "$build/icarus/tap.log" 2>&1; then
  run_case tap_four_state pass vvp "$build/icarus/tap"
else
  echo "  Icarus build of tb_tap failed, see $build/icarus/tap.log"
  cases=$((cases + 1))
  failures=$((failures + 1))
fi
if iverilog -g2012 -o "$build/icarus/log" tests/unit/infra/tb_log.sv rtl/mq_log.sv rtl/mq_log_ram.sv rtl/mq_clock_gate.sv "${good[@]}" > "$build/icarus/log.log" 2>&1; then
  run_case log_four_state pass vvp "$build/icarus/log"
else
  echo "  Icarus build of tb_log failed, see $build/icarus/log.log"
  cases=$((cases + 1))
  failures=$((failures + 1))
fi
if iverilog -g2012 -o "$build/icarus/mbist" tests/unit/infra/tb_mbist.sv "${memories[@]}" "${good[@]}" > "$build/icarus/mbist.log" 2>&1; then
  run_case mbist_four_state pass vvp "$build/icarus/mbist"
else
  echo "  Icarus build of tb_mbist failed, see $build/icarus/mbist.log"
  cases=$((cases + 1))
  failures=$((failures + 1))
fi

# Test registers, crossings, resets, log and MBIST at the top level
if [ -n "$track" ] || [ -f rtl/mq_track.sv ]; then
  build_bench top_good tb_top tests/unit/infra/tb_top.sv "${rtl[@]}" "${filter[@]}" "${good[@]}"
  build_bench top_defective tb_top tests/unit/infra/tb_top.sv "${rtl[@]}" "${filter[@]}" "${defective[@]}"
else
  echo "rtl/mq_track.sv is missing, so the top level cannot be built"
fi
run_case top pass "$build/top_good/Vtb_top"
run_case top_window2 pass "$build/top_defective/Vtb_top" "+defect=g_ram[2]" +expect_fail=004
run_case top_log1 pass "$build/top_defective/Vtb_top" "+defect=u_ram_high" +expect_fail=200
run_case top_defect_unexpected fail "$build/top_defective/Vtb_top" "+defect=u_ram_low"

# Repeat the top level in four-state simulation
if iverilog -g2012 -s tb_top -o "$build/icarus/top" tests/unit/infra/tb_top.sv "${rtl[@]}" "${filter[@]}" "${good[@]}" > "$build/icarus/top.log" 2>&1; then
  run_case top_four_state pass vvp "$build/icarus/top"
else
  echo "  Icarus build of tb_top failed, see $build/icarus/top.log"
  cases=$((cases + 1))
  failures=$((failures + 1))
fi

# Report
if [ "$failures" -eq 0 ]; then
  echo "INFRA UNIT TESTS PASS ($cases cases)"
  exit 0
fi
echo "INFRA UNIT TESTS FAIL ($failures of $cases cases)"
exit 1
