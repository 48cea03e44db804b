#!/usr/bin/env bash
# the registers whose next state a functional change alters: the equivalence tool between the old and the new
# synthesized netlist, registers paired by name, which must find a difference and names the nets that can mend it
set -euo pipefail

out=$1
golden=$2
candidate=$3
: "${EQUIV_LIBERTY:?}" "${EQUIV_RTL:?}"
tools=$(dirname "$(realpath "$0")")
synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}
threads=${EQUIV_THREADS:-4}
cpus=${EQUIV_CPUS:-0-3}

for file in "$golden" "$candidate"; do
  [[ -f $file ]] || { echo "cone: no file $file"; exit 1; }
done
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"
python3 "$tools/equiv_netlist.py" "$golden" "$work/in/golden.v"
python3 "$tools/equiv_netlist.py" "$candidate" "$work/in/candidate.v"

# the slice's and the SRAMs' boxes, from the new RTL
read -r -a liberty <<< "$EQUIV_LIBERTY"
ref_args=(--top rast_top --threads "$threads" -o "$work/ref.v" --findings "$work/ref.findings" --blackbox rast_slice)
for lib in "${liberty[@]}"; do ref_args+=(--lib "$lib"); done
# shellcheck disable=SC2086
taskset -c "$cpus" "$synth_exe" ref "${ref_args[@]}" $EQUIV_RTL > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
mv "$work/ref.v.boxes" "$work/in/ref.v.boxes"
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/ref.v.boxes']"
  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'rast_top'"
  echo "verilog_design2_top: 'rast_top'"
  printf "liberty_files: ["
  sep=""
  for lib in "${liberty[@]}"; do printf "%s'%s'" "$sep" "$lib"; sep=", "; done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "registers: paired"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "reset: {rst_n: 0, hresetn: 0}"
  echo "reset_cycles: 1"
  echo "settle_on: two_clocks"
  echo "threads: $threads"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# exit 1 with a difference is the expected answer; equal netlists or no answer fail
set +e
(cd "$work" && taskset -c "$cpus" timeout 900 "$equiv_exe" --config job.yaml > run.log 2>&1)
status=$?
set -e
if ((status != 1)) || ! grep -q 'Verdict: NOT-EQUIVALENT' "$work/run.log"; then
  tail -12 "$work/run.log"
  echo "cone: FAIL, the equivalence tool ended with exit $status and no difference (log $work/run.log)"
  exit 1
fi
grep -E 'diagnosis' "$work/run.log" | sed 's/.*\] //'
echo "cone: PASS, the points above differ"
