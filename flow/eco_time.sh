# Mesquite ECO timing runs

# Extract a database and time every mode at each corner, some sessions at a time
time_database() {
  local database=$1 folder=$2
  mkdir -p "$folder"
  echo "eco: extracting $database"
  env STAGE_DIR="$folder" INPUT="$database" openroad -no_init -no_splash -exit -threads "$threads" flow/eco_parasitics.tcl > "$folder/parasitics.log" 2>&1 || {
    tail -20 "$folder/parasitics.log"; echo "eco: extraction of $database failed" >&2; return 1; }
  local pids=() mode corner status=0
  for corner in $corners; do
    for mode in $modes; do
      echo "eco: timing $mode at $corner"
      rm -f "$folder/${mode}_${corner}.txt"
      env STAGE_DIR="$folder" INPUT="$database" SPEF="$folder/parasitics.spef" LIBERTY_DIR="$liberty_dir" MODE=$mode CORNER=$corner \
        openroad -no_init -no_splash -exit -threads 1 flow/eco_timing.tcl > "$folder/${mode}_${corner}.log" 2>&1 &
      pids+=($!)
      if [ ${#pids[@]} -ge "$threads" ]; then
        wait "${pids[0]}" || true
        pids=("${pids[@]:1}")
      fi
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || true
  done
  : > "$folder/summary.txt"
  for corner in $corners; do
    for mode in $modes; do
      if [ -s "$folder/${mode}_${corner}.txt" ]; then
        cat "$folder/${mode}_${corner}.txt" >> "$folder/summary.txt"
      else
        echo "eco: no result for $mode at $corner, see $folder/${mode}_${corner}.log" >&2
        status=1
      fi
    done
  done
  rm -f "$folder/parasitics.spef"
  return $status
}
