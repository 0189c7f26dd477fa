#!/bin/bash
# Mesquite Liberty read-back

set -euo pipefail
views=${VIEWS:-build/flow/views}
input=${INPUT:-build/flow/final/final.odb}
out=${OUT:-build/flow/readback}
openroad_command=${OPENROAD:-openroad -no_init -no_splash -exit -threads 4}
corners=${CORNERS:-SS TT FF}
mkdir -p "$out"
rm -f "$out"/figures_* "$out"/flat_*.log "$out"/model_*.log "$out/liberty_readback.txt" "$out/liberty_readback_ports.txt"

# Ports and checks that have no path in a session, with the reason
# A port listed as unconnected must reach no pin inside the flat block.
listed=$out/listed.txt
cat > "$listed" <<'EOF'
scan_en                 both   none  held low by the case analysis of the functional mode
ahb_haddr\[[01]\]       both   none  unconnected, the registers are addressed by word
ahb_htrans\[0\]         both   none  unconnected, the slave tells an active transfer by htrans[1] alone
ahb_hburst\[[0-9]+\]    both   none  unconnected, the slave takes no burst information
ahb_hprot\[[0-9]+\]     both   none  unconnected, the slave takes no protection information
ahb_hmastlock           both   none  unconnected, the slave takes no locked transfers
rst_n                   hold   none  false path for hold, a two-flop synchronizer takes it
trst_n                  hold   none  false path for hold, the TAP reset is asynchronous
scan_out\[2[23]\]       hold   none  false path for hold from hclk to clk, the chains' hclk segments drive these outputs
rst_n                   setup  -     bounded path ends at the test-mode reset bypass, which case analysis holds off, so no model pin exists for it
EOF

# Share the thread count between the corners, which run side by side
threads=$(echo "$openroad_command" | sed -n 's/.*-threads \([0-9]*\).*/\1/p')
share=$(( ${threads:-6} / 3 ))
share=$(( share > 1 ? share - 1 : 1 ))
flat_command=$(echo "$openroad_command" | sed "s/-threads [0-9]*/-threads $share/")
model_command="sta -no_init -no_splash -exit -threads 1"

# Run the flat and the model session of one corner
corner_sessions() {
  local corner=$1 side command log start
  for side in flat model; do
    command=$flat_command
    if [ $side = model ]; then
      command=$model_command
    fi
    log=$out/${side}_$corner.log
    start=$(date +%s)
    echo "readback: $side timing at $corner"
    if ! env SIDE=$side CORNER=$corner VIEWS="$views" INPUT="$input" FIGURES="$out/figures_$corner" $command scripts/liberty_readback.tcl > "$log" 2>&1 \
      || ! grep -q "^readback: written" "$log"; then
      grep -v 'Warning 1212' "$log" | tail -5 >&2
      echo "readback: FAILED, the $side session at $corner could not write its figures, see $log" >&2
      return 1
    fi
    echo "readback: $side timing at $corner done in $(( $(date +%s) - start )) s, $(grep -c . "$out/figures_$corner.$side") rows"
  done
}

status=0
start=$(date +%s)
for corner in $corners; do
  corner_sessions $corner &
done
for corner in $corners; do
  wait -n || status=1
done
if [ $status -ne 0 ]; then
  exit 1
fi

# Pair the figures of every port, check and clock, and take the reference shift out of each difference
# The reference is the launch arrival at an input and the output delay's clock arrival at an output, so the difference holds the gap between the budgets' reference pins with the sign of the check.
ports=$out/liberty_readback_ports.txt
table=$out/liberty_readback.txt
printf "%-15s %-6s %-5s %-5s %-6s %-9s %9s %9s %9s %8s  %s\n" port dir check clock corner kind model_ps flat_ps reference rest status > "$ports"
: > "$table.rows"
for corner in $corners; do
  awk -v corner=$corner -v listed="$listed" -v summary="$table.rows" '
    BEGIN {
      number = "^-?[0-9]+[.][0-9]+$"
      while ((getline line < listed) > 0) {
        split(line, field, " +")
        count++
        pattern[count] = "^" field[1] "$"
        checks[count] = field[2]
        clocks[count] = field[3]
        reason[count] = line
        sub(/^[^ ]+ +[^ ]+ +[^ ]+ +/, "", reason[count])
      }
    }
    function reason_for(port, check, clock,   index_) {
      for (index_ = 1; index_ <= count; index_++) {
        if (port ~ pattern[index_] && (checks[index_] == "both" || checks[index_] == check) && clocks[index_] == clock) {
          used[index_] = 1
          return reason[index_]
        }
      }
      return ""
    }
    function fail(message) {
      print "readback: " message " at " corner > "/dev/stderr"
      failed = 1
    }
    FNR == 1 { side = (FILENAME ~ /[.]model$/) ? "model" : "flat" }
    {
      if (NF < 8) { fail("unparsed line in " FILENAME ": " $0); next }
      port = $1
      seen[side, port] = 1
      direction[port] = $2
      if ($4 == "clock") { if (!(port in clock_port)) clock_ports++; clock_port[port] = 1; next }
      key = port SUBSEP $3 SUBSEP $4
      if ($4 == "none") { loads[side, key] = $6 }
      else if ($6 !~ number || $7 !~ number) { fail("unparsed figures in " FILENAME ": " $0); next }
      keys[key] = 1
      present[side, key] = 1
      kind[side, key] = $5
      slack[side, key] = $6
      reference[side, key] = $7
    }
    END {
      for (key in seen) {
        split(key, part, SUBSEP)
        other = part[1] == "flat" ? "model" : "flat"
        if (!((other, part[2]) in seen)) { fail("port " part[2] " is missing from the " other " session") }
      }
      for (key in keys) {
        split(key, part, SUBSEP)
        port = part[1]; check = part[2]; clock = part[3]
        if (clock != "none" && ("flat", key) in present && ("model", key) in present) {
          if (kind["flat", key] != kind["model", key]) {
            fail(port " " check " " clock " is a " kind["flat", key] " path flat and a " kind["model", key] " path in the model")
          }
          sign = (direction[port] == "output") == (check == "setup") ? 1 : -1
          shift = sign * (reference["flat", key] - reference["model", key])
          rest = slack["flat", key] - slack["model", key] - shift
          status = (rest < -2 || rest > 30) ? "MISS" : "ok"
          if (status == "MISS") { fail(port " " check " " clock " rest " rest " ps") }
          printf "%-15s %-6s %-5s %-5s %-6s %-9s %9.2f %9.2f %9.2f %8.2f  %s\n", port, direction[port], check, clock, corner, kind["flat", key], slack["model", key], slack["flat", key], shift, rest, status
          group = check
          rows[group]++
          if (!(group in low) || rest < low[group]) { low[group] = rest; low_port[group] = port }
          if (!(group in high) || rest > high[group]) { high[group] = rest; high_port[group] = port }
          if (status == "MISS") { misses[group]++ }
          compared[port] = 1
          continue
        }
        text = reason_for(port, check, clock)
        where = ("flat", key) in present || ("flat", key) in loads ? (("model", key) in present || ("model", key) in loads ? "both" : "flat") : "model"
        if (text == "") { fail(port " " check " " clock " has no counterpart or no path (" where ") and no listed reason"); continue }
        if (text ~ /^unconnected/ && loads["flat", key] != 0) { fail(port " is listed as unconnected but reaches " loads["flat", key] " pins") }
        printf "%-15s %-6s %-5s %-5s %-6s %-9s %9s %9s %9s %8s  listed (%s): %s\n", port, direction[port], check, clock, corner, "-", "-", "-", "-", "-", where, text
        listed_rows++
      }
      for (check in rows) {
        printf "%-6s %-5s %5d %8.2f %-15s %8.2f %-15s %5d\n", corner, check, rows[check], low[check], low_port[check], high[check], high_port[check], misses[check] + 0 >> summary
      }
      ports_compared = 0
      for (port in compared) ports_compared++
      printf "%-6s ports %d compared, %d clock ports, %d listed rows\n", corner, ports_compared, clock_ports, listed_rows >> summary ".counts"
      exit failed
    }
  ' "$out/figures_$corner.flat" "$out/figures_$corner.model" | sort -k1,1V -k3,3 -k4,4 >> "$ports" || status=1
done

# Summarize the worst rest per corner and check
{
  echo "Liberty read-back of $views against $input"
  echo "rest = flat slack - model slack - reference, in ps; negative is optimistic, the limits are -2 and +30"
  echo
  printf "%-6s %-5s %5s %8s %-15s %8s %-15s %5s\n" corner check paths low_rest at high_rest at misses
  sort -k1,1 -k2,2r "$table.rows"
  echo
  cat "$table.rows.counts"
} > "$table"
rm -f "$table.rows" "$table.rows.counts"
echo "readback: written $ports"
cat "$table"
echo "readback: done in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "readback: FAILED, see the messages above and $ports" >&2
  exit 1
fi
echo "readback: PASS"
