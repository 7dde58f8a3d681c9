#!/bin/bash
# usage: tools/run_powerup.sh ['+test=NAME +seed=N' ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${POWERUP_BUILD:-$root/build/checks/powerup}
threads=${POWERUP_THREADS:-4}
seeds=${POWERUP_SEEDS:-1 2 3 4 5 6 7 8}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.status

# sources and runs from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  while IFS= read -r line; do runs+=("$line"); done < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)')
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs listed"
  exit 1
fi
sources="$kit/primitives.v $kit/sky130_fd_sc_hd.v $rtl"

# every run from each drawn start state of the block, memories included; the draw follows the seed
simulate() {
  local seed=$1 entry=$2 log=$3
  # shellcheck disable=SC2086
  timeout 600 poppy sim -DFUNCTIONAL -DUNIT_DELAY= $sources -f tb/bench.f tb/powerup_tb.sv --top powerup_tb \
    --seed 1 --build-threads 1 --two-state="random:$seed" --two-state-module okara_eq \
    $entry +period_ns="$period" > "$log" 2>&1
  echo $? > "$log.status"
}

for seed in $seeds; do
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do wait -n; done
    simulate "$seed" "$entry" "$build/start$seed.$name.log" &
  done
done
wait

# a run passes when poppy exits 0, no line says BENCH FAIL and the last line of the testbench is BENCH PASS
judge() {
  local log=$1
  [ -f "$log.status" ] && [ "$(cat "$log.status")" = 0 ] || return 1
  grep -q "BENCH FAIL" "$log" && return 1
  grep -q "^start state: " "$log" || return 1
  [ "$(grep -v -e '^- ' -e '^poppy: ' -e 'warning: ' -e '^ *$' "$log" | tail -1)" = "BENCH PASS" ]
}

failures=0
printf "%-36s %-6s  %s\n" run result "first failure"
for seed in $seeds; do
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$build/start$seed.$name.log"
    if judge "$log"; then
      printf "%-36s %-6s\n" "start $seed $name" PASS
    else
      printf "%-36s %-6s  %s\n" "start $seed $name" FAIL \
        "$(grep -m1 "BENCH FAIL" "$log" || grep -v warning "$log" | tail -1)"
      failures=$((failures + 1))
    fi
  done
done

# the start states must differ between seeds and agree between the runs of one seed
for seed in $seeds; do
  states=$(cat "$build"/start"$seed".*.log | grep "^start state: " | sort -u | wc -l)
  if [ "$states" -ne 1 ]; then
    echo "start $seed: $states different start states across its runs"
    failures=$((failures + 1))
  fi
done
drawn=$(cat "$build"/start*.log | grep "^start state: " | sort -u | wc -l)
count=$(echo $seeds | wc -w)
echo "start states: $drawn different of $count seeds"
if [ "$drawn" -ne "$count" ]; then
  failures=$((failures + 1))
fi

echo "power-up runs failed: $failures"
[ $failures -eq 0 ]
