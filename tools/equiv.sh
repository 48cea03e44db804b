#!/usr/bin/env bash
set -euo pipefail

out=$1
netlist=$2
: "${EQUIV_TOP:?}" "${EQUIV_RTL:?}" "${EQUIV_LIBERTY:?}" "${EQUIV_CLOCKS:?}"
tools=$(dirname "$(realpath "$0")")
synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}
threads=${EQUIV_THREADS:-4}
cpus=${EQUIV_CPUS:-0-3}
wall=${EQUIV_WALL:-1800}
synth_netlist=${EQUIV_SYNTH_NETLIST:-}
pin=(taskset -c "$cpus")

[[ -f $netlist ]] || { echo "equivalence: no netlist $netlist"; exit 1; }
[[ -z $synth_netlist || -f $synth_netlist ]] || { echo "equivalence: no synthesized netlist $synth_netlist"; exit 1; }

if [[ -n ${EQUIV_PLANT:-} ]]; then
  out=$out/plant
fi

# real folder, inputs one below
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/rtl" "$work/paired"
mkdir -p "$work/in"

quoted() {
  local first=1 word
  printf '['
  for word in "$@"; do
    ((first)) || printf ', '
    printf "'%s'" "$word"
    first=0
  done
  printf ']'
}

read -r -a liberty <<< "$EQUIV_LIBERTY"
read -r -a clocks <<< "$EQUIV_CLOCKS"
read -r -a boxes <<< "${EQUIV_BLACKBOXES:-}"
read -r -a removed <<< "${EQUIV_REMOVE_PORTS:-}"
read -r -a constants <<< "${EQUIV_CONSTANTS:-}"
read -r -a resets <<< "${EQUIV_RESETS:-}"
read -r -a options <<< "${EQUIV_OPTIONS:-}"

# reference
ref_args=(--top "$EQUIV_TOP" --threads "$threads" -o "$work/in/ref.v" --findings "$work/ref.findings")
for lib in "${liberty[@]}"; do ref_args+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_args+=(--blackbox "$box"); done
for port in "${removed[@]}"; do ref_args+=(--remove-port "$port"); done
# shellcheck disable=SC2086
"${pin[@]}" "$synth_exe" ref "${ref_args[@]}" $EQUIV_RTL > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# netlist copies, the plant in the netlist under test alone
copy_args=()
for port in "${removed[@]}"; do copy_args+=(--remove-port "$port"); done
if [[ -n $synth_netlist ]]; then
  python3 "$tools/equiv_netlist.py" "$synth_netlist" "$work/in/synth.v" "${copy_args[@]}"
fi
[[ -z ${EQUIV_PLANT:-} ]] || copy_args+=(--plant "$EQUIV_PLANT")
python3 "$tools/equiv_netlist.py" "$netlist" "$work/in/$EQUIV_TOP.v" "${copy_args[@]}"

# job folder: golden, candidate, then extra lines of the job
write_job() {
  local dir=$1 golden=$2 candidate=$3 line pair
  shift 3
  if [[ $dir != "$work" ]]; then
    mkdir -p "$dir/in"
    cp "$work/in/$golden" "$work/in/$candidate" "$work/in/ref.v.boxes" "$dir/in/"
  fi
  {
    echo "input_paths:"
    echo "  - ['in/$golden', 'in/ref.v.boxes']"
    echo "  - ['in/$candidate', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted "${liberty[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    for line in "$@"; do echo "$line"; done
    echo "clock: $(quoted "${clocks[@]}")"
    ((${#clocks[@]} < 2)) || echo "control_rule: off"
    if ((${#resets[@]})); then
      line="reset: {"
      for pair in "${resets[@]}"; do line+="${pair%%=*}: ${pair#*=}, "; done
      echo "${line%, }}"
      echo "reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
    fi
    if ((${#constants[@]})); then
      line="constants: {"
      for pair in "${constants[@]}"; do line+="${pair%%=*}: ${pair#*=}, "; done
      echo "${line%, }}"
    fi
    for pair in "${options[@]}"; do echo "${pair%%=*}: ${pair#*=}"; done
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$dir/job.yaml"
}

# proof: exit 0 alone passes; 1 differs, 2 no answer, 3 to 5 refused or not run
prove() {
  local dir=$1 what=$2 start status seconds verdict
  start=$(date +%s)
  set +e
  (cd "$dir" && "${pin[@]}" timeout $((wall + 300)) "$equiv_exe" --config job.yaml > run.log 2>&1)
  status=$?
  set -e
  seconds=$(($(date +%s) - start))
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$dir/report.json" 2>/dev/null || echo NONE)
  echo "equivalence $EQUIV_TOP: $what, exit $status, $verdict, ${seconds} s"
  if ((status != 0)) || [[ $verdict != EQUIVALENT ]]; then
    grep -E 'diagnosis|Verdict|error' "$dir/run.log" | tail -12 || tail -12 "$dir/run.log"
    echo "equivalence $EQUIV_TOP: FAIL (log $dir/run.log)"
    exit 1
  fi
  grep -m1 'Verdict' "$dir/run.log" | sed 's/.*\] //'
}

# A job from the RTL straight to a layout netlist pairs too few registers through the scan swap, the tree's gate
# copies and the repair, and runs out of its budget. So the synthesized netlist stands between: the RTL against it,
# then it against the layout netlist with registers paired by name, on the same boxes, clocks, resets, constants and
# removed ports, so that the two proofs chain.
# The paired job holds register by register from any state and needs none of its reset lines. A fault there ends as
# no answer (exit 2) rather than a difference, since the tree's gate copies lose their partners too.
if [[ -n $synth_netlist ]]; then
  write_job "$work/rtl" ref.v synth.v "coarse_cells: true"
  prove "$work/rtl" "RTL against $synth_netlist"
  write_job "$work/paired" synth.v "$EQUIV_TOP.v" "registers: paired"
  prove "$work/paired" "$synth_netlist against $netlist, registers paired"
else
  write_job "$work" ref.v "$EQUIV_TOP.v" "coarse_cells: true"
  prove "$work" "$netlist"
fi
echo "equivalence $EQUIV_TOP: PASS"
