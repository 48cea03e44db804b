#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: run_scan_shift.sh TOP OUTDIR NETLIST... (SCAN_MODELS: more models, such as the SRAMs)"
  exit 2
fi
top=$1
out=$2
shift 2
netlists=("$@")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${SCAN_SHIFT_TIMEOUT:-1200}
start=$(date +%s)

verdict() {
  echo "scan shift $top: $1 ($(( $(date +%s) - start )) s)" | tee "$out/result.txt"
  [ "$1" = pass ]
  exit $?
}

mkdir -p "$out"
rm -f "$out/result.txt" "$out/chains.txt"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || verdict "fail: no netlist $netlist"
done

# chain lengths, the bench's instance and the cell names
python3 checks/scan_chains.py "$top" "$out" "$kit" "${netlists[@]}" > "$out/chains.log" 2>&1
trace=$?
cat "$out/chains.log"
[ -s "$out/chains.txt" ] || verdict "fail: chains not traced"
chains=$(wc -l < "$out/chains.txt")

{
  echo "$out/cells.v"
  for model in ${SCAN_MODELS:-}; do echo "$model"; done
  printf '%s\n' "${netlists[@]}"
  echo "checks/scan_shift_tb.sv"
} > "$out/files.f"

# the simulator, on the netlist from X with the kit's cell models
# SCAN_PLUSARGS: more plusargs for the models, such as +macro_clock_off for the derivative's gated macros, whose gates
# are open in shift by design
SIM_LIBRARIES="$(echo "$kit"/asap7sc7p5t_*.v "$kit"/empty.v)" SIM_INCLUDE="$out" SIM_PARAMS="CHAINS=$chains" SIM_GATES=1 \
SIM_SEED="${SCAN_SHIFT_SEED:-1}" tools/simulate.sh "$out/sim.log" "$limit" scan_shift_tb "$out/files.f" +chains="$out/chains.txt" ${SCAN_PLUSARGS:-}
sim=$?
grep -E "^(pass|FAIL|SCAN SHIFT|scan shift)" "$out/sim.log"
[ $sim -eq 0 ] || { tail -2 "$out/sim.log"; verdict "fail: the simulator exited $sim"; }
grep -q "^SCAN SHIFT PASS" "$out/sim.log" || verdict "fail: no pass line"
[ $trace -eq 0 ] || verdict "fail: chain trace"
verdict pass
