#!/bin/bash
# usage: tools/eqcheck.sh FOLDER NETLIST STAGES [scan]
# EQ_GOLDEN names a netlist that stands in for the RTL as the first design
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
top=${EQ_TOP:-okara_eq}
threads=${EQ_THREADS:-3}
budget=${EQ_BUDGET_S:-1800}
netlist=$(readlink -f "$2")
stages=$(readlink -f "$3")
scan=${4:-}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below
mkdir -p "$1" || exit 1
work=$(cd "$1" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
[ -d "$stages" ] || { echo "eqcheck: no stage folder $stages"; exit 1; }
cp -r "$stages" "$work/in/stages" || exit 1
libs=()
for lib in ${EQ_LIBS:?}; do
  libs+=("$(readlink -f "$lib")")
done
sources=()
for source in ${EQ_SOURCES:?}; do
  sources+=("$(cd "$root" && readlink -f "$source")")
done

# scan outputs are taken off both sides, and scan_en is held low below
remove=()
if [ "$scan" = scan ]; then
  remove=(--remove-port scan_out)
  python3 "$root/scripts/remove_ports.py" "$netlist" "$work/in/netlist.v" --port scan_out || exit 1
else
  cp "$netlist" "$work/in/netlist.v" || exit 1
fi

# reference
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
if ! gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    --threads "$threads" "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  exit 1
fi

# an earlier netlist in place of the RTL, with the reference kept for its macro boxes
golden=in/ref.v
if [ -n "${EQ_GOLDEN:-}" ]; then
  golden=in/golden.v
  if [ "$scan" = scan ]; then
    python3 "$root/scripts/remove_ports.py" "$(readlink -f "$EQ_GOLDEN")" "$work/$golden" --port scan_out || exit 1
  else
    cp "$(readlink -f "$EQ_GOLDEN")" "$work/$golden" || exit 1
  fi
fi

# an x of the reference (an index past the end of an array, say) may take any value only where the
# reference has one
golden_x=free
if grep -q '^x ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# job
{
  echo "input_paths:"
  echo "  - ['$golden', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'ring_clk']"
  echo "control_rule: off"
  [ "$scan" = scan ] && echo "constants: {scan_en: 0}"
  [ -z "${EQ_GOLDEN:-}" ] && echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# only exit 0 is a pass
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
grep -h "Verdict:" "$work/eqcheck.out" | sed 's/^.*\] //' | cut -c1-400
echo "eqcheck: exit $status after $(($(date +%s) - start)) s, $golden against the netlist, golden_x $golden_x, job $work/job.yaml"
[ $status -eq 0 ]
