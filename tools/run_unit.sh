#!/bin/bash
# usage: tools/run_unit.sh [NAME_tb ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${UNIT_BUILD:-$root/build/unit}
threads=${UNIT_THREADS:-4}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

benches=()
if [ $# -gt 0 ]; then
  benches=("$@")
else
  for list in tb/unit/*_tb.f; do benches+=("$(basename "$list" .f)"); done
fi
if [ ${#benches[@]} -eq 0 ]; then
  echo "no unit testbenches found"
  exit 1
fi

# a run passes when poppy exits 0, the bench printed its own pass line and no line reports a failure
judge() {
  local log=$1 bench=$2 status=$3
  [ "$status" -eq 0 ] || return 1
  grep -q -E "^(TEST )?FAIL|^FATAL|^ERROR" "$log" && return 1
  grep -q -E "^TEST PASS $bench\b|^PASS $bench\b|^$bench: PASS\b" "$log"
}

failures=0
printf "%-36s %-6s %7s  %s\n" run result seconds "last line"
for bench in "${benches[@]}"; do
  list=tb/unit/$bench.f
  source_file=tb/unit/$bench.sv
  if [ ! -f "$list" ] || [ ! -f "$source_file" ]; then
    printf "%-36s %-6s\n" "$bench" FAIL
    echo "  no $list or $source_file"
    failures=$((failures + 1))
    continue
  fi

  # each direction and lane count that the bench takes as a parameter
  directions=(0)
  lanes=(0)
  grep -q -E "parameter int DIRECTION\b" "$source_file" && directions=(0 1)
  grep -q -E "parameter int LANES\b" "$source_file" && lanes=(16 32)

  for direction in "${directions[@]}"; do
    for lane_count in "${lanes[@]}"; do
      run=$bench
      options=()
      if [ ${#directions[@]} -gt 1 ]; then
        run=$run.direction$direction
        options+=(-GDIRECTION="$direction")
      fi
      if [ "$lane_count" -ne 0 ]; then
        run=$run.lanes$lane_count
        options+=(-GLANES="$lane_count")
      fi
      folder=$build/$run
      rm -rf "$folder"
      mkdir -p "$folder"
      log=$folder/sim.log

      # vectors from the bench's generator: a folder for a generator that takes --lanes, a file otherwise
      generator=tb/unit/${bench%_tb}_vectors.py
      if [ -f "$generator" ]; then
        arguments=()
        grep -q '"--direction"' "$generator" && arguments+=(--direction "$direction")
        if grep -q '"--lanes"' "$generator"; then
          vectors=$folder/vectors
          arguments+=(--lanes "$lane_count" --out "$vectors")
        else
          vectors=$folder/vectors.hex
          arguments+=(--output "$vectors")
        fi
        if ! python3 "$generator" "${arguments[@]}" > "$folder/vectors.log" 2>&1; then
          printf "%-36s %-6s\n" "$run" FAIL
          tail -3 "$folder/vectors.log" | sed "s/^/  /"
          failures=$((failures + 1))
          continue
        fi
        options+=(+vectors="$vectors")
      fi

      start=$(date +%s.%N)
      # shellcheck disable=SC2046
      timeout 600 poppy sim -DFUNCTIONAL -DUNIT_DELAY= "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" $(cat "$list") \
        --top "$bench" --seed 1 --threads "$threads" --build-threads "$threads" "${options[@]}" > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      result=PASS
      if ! judge "$log" "$bench" "$status"; then
        result=FAIL
        failures=$((failures + 1))
      fi
      last=$(grep -E "PASS|FAIL|FATAL|ERROR|error" "$log" | tail -1)
      printf "%-36s %-6s %7.2f  %s\n" "$run" "$result" "$seconds" "${last:0:80}"
      if [ $result = FAIL ]; then
        grep -E "^(TEST )?FAIL|^FATAL|^ERROR|error" "$log" | head -5 | sed "s/^/  /"
        [ "$status" -ne 0 ] && echo "  exit status $status"
      fi
    done
  done
done

[ $failures -eq 0 ]
