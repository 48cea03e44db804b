#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/checks/xstate}
shift || true
limit=${XSTATE_TIMEOUT:-600}
start=$(date +%s)
mkdir -p "$out"
rm -f "$out/result.txt"

verdict() {
  echo "xstate: $1 ($(( $(date +%s) - start )) s)" | tee "$out/result.txt"
  [ "$1" = pass ]
  exit $?
}

# rtl of XSTATE_DESIGN, with each FILE given in place of the RTL file of its name
python3 - "$out/files.f" "${XSTATE_DESIGN:-designs/rast_top.json}" "$@" <<'PY' || verdict "fail: file list"
import json, os, sys
replace = {os.path.basename(f): f for f in sys.argv[3:]}
files = json.load(open(sys.argv[2]))["files"]
for f in replace:
    if f not in map(os.path.basename, files):
        sys.exit("no RTL file named %s" % f)
models = os.environ.get("XSTATE_MODELS", "tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram7_256x256.v tests/models/fakeram_256x128.v").split()
rtl = [replace.get(os.path.basename(f), f) for f in files]
for f in rtl + models:
    if not os.path.isfile(f):
        sys.exit("missing %s" % f)
open(sys.argv[1], "w").write("\n".join(rtl + models + ["checks/xstate_tb.sv"]) + "\n")
PY

# the simulator, in four states
SIM_SEED="${XSTATE_SEED:-1}" tools/simulate.sh "$out/sim.log" "$limit" xstate_tb "$out/files.f" +seed="${XSTATE_SEED:-1}"
sim=$?
grep -E "^(FAIL|XSTATE|resets|checked|STATUS|PRIMITIVES)" "$out/sim.log" | head -40
[ $sim -eq 0 ] || { tail -2 "$out/sim.log"; verdict "fail: the simulator exited $sim"; }
grep -q "^XSTATE PASS" "$out/sim.log" || verdict "fail: no pass line"
verdict pass
