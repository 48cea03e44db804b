#!/bin/sh
# release 1.2's and the derivative's memory wrappers side by side, with the models' macro clock checks
# run.sh OUT [fault=address|partner|gate|depth_gate] [tool=verilator]; run make compact-source first
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/compact/unit}
shift || true
compact=${COMPACT_SRC:-$root/build/compact/src}
release=${RELEASE_SRC:-$root/build/eco/src}
cycles=${CYCLES:-120000}
seed=${SEED:-1}
fault=none
tool=simulator
for option in "$@"; do
  case $option in
    fault=*) fault=${option#fault=} ;;
    tool=*) tool=${option#tool=} ;;
    *) echo "run.sh: unknown option $option"; exit 2 ;;
  esac
done
for file in "$compact/rtl/rast_sram_256x128.sv" "$compact/rtl/rast_sram_256x256.sv" "$compact/rtl/rast_clock_gate.sv" \
  "$release/rtl/rast_sram_256x128.sv" "$release/rtl/rast_sram_256x256.sv"; do
  [ -f "$file" ] || { echo "FAIL compact unit: no $file (make compact-source)"; exit 1; }
done
mkdir -p "$out/release" "$out/compact"
case $out in /*) ;; *) out=$(pwd)/$out ;; esac

# release 1.2 under other names, so that both versions and both depth macro models build together
for size in 128 256; do
  sed -e "s/\brast_sram_256x$size\b/rast_sram_256x${size}_release/" -e 's/\bfakeram7_256x256\b/fakeram7_256x256_release/' \
    "$release/rtl/rast_sram_256x$size.sv" > "$out/release/rast_sram_256x$size.sv"
done
sed 's/\bfakeram7_256x256\b/fakeram7_256x256_release/' "$root/tests/models/fakeram7_256x256.v" \
  > "$out/release/fakeram7_256x256.v"

# the derivative's wrappers, with a fault on request
cp "$compact/rtl/rast_sram_256x128.sv" "$compact/rtl/rast_sram_256x256.sv" "$out/compact/"
case $fault in
  none) ;;
  address) sed -i "/u_macro_high/,/);/ s/\.addr_in(address)/.addr_in(address ^ 8'h01)/" "$out/compact/rast_sram_256x128.sv" ;;
  partner) sed -i "/u_macro_high/,/);/ s/\.ce_in(chip_enable)/.ce_in(chip_enable \&\& write_enable)/" "$out/compact/rast_sram_256x128.sv" ;;
  gate) sed -i "s/\.enable(chip_enable)/.enable(1'b1)/" "$out/compact/rast_sram_256x128.sv" ;;
  depth_gate) sed -i "s/\.enable(chip_enable)/.enable(1'b1)/" "$out/compact/rast_sram_256x256.sv" ;;
  *) echo "run.sh: unknown fault $fault"; exit 2 ;;
esac
if [ "$fault" != none ]; then
  diff "$compact/rtl/rast_sram_256x128.sv" "$out/compact/rast_sram_256x128.sv" > "$out/fault.diff" || true
  diff "$compact/rtl/rast_sram_256x256.sv" "$out/compact/rast_sram_256x256.sv" >> "$out/fault.diff" || true
  [ -s "$out/fault.diff" ] || { echo "FAIL compact unit: fault $fault changed nothing"; exit 1; }
fi

cat > "$out/files.f" <<EOF
$root/tests/models/ICGx1_ASAP7_75t_R.v
$root/tests/models/fakeram7_256x256_gated.v
$root/tests/models/fakeram_256x128.v
$root/tests/models/fakeram_256x64.v
$out/release/fakeram7_256x256.v
$out/release/rast_sram_256x128.sv
$out/release/rast_sram_256x256.sv
$compact/rtl/rast_clock_gate.sv
$out/compact/rast_sram_256x128.sv
$out/compact/rast_sram_256x256.sv
$root/tests/unit/compact/compact_tb.sv
EOF

# the simulator through tools/, or Verilator as sign-off builds benches
log=$out/sim.log
status=0
if [ "$tool" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 \
    --top-module compact_tb -Mdir "$out/obj" -o compact_tb -f "$out/files.f" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "FAIL compact unit: build"; exit 1; }
  "$out/obj/compact_tb" +cycles=$cycles +seed=$seed +period_ns=1.0 +verilator+seed+$seed +verilator+rand+reset+2 \
    > "$log" 2>&1 || status=$?
else
  (cd "$root" && SIM_SEED=$seed tools/simulate.sh "$log" 600 compact_tb "$out/files.f" +cycles=$cycles +seed=$seed \
    +period_ns=1.0) || status=$?
fi

grep -E "^(compact unit|MISS)" "$log" || true
if [ $status -eq 0 ] && grep -q "^COMPACT UNIT PASS" "$log"; then
  echo "pass compact unit, fault $fault, $tool, seed $seed"
  exit 0
fi
grep -m 1 -E "^ERROR|%Error" "$log" || true
reason=$(grep -m 1 "^COMPACT UNIT FAIL" "$log" || grep -m 1 -E "^ERROR|%Error" "$log" || tail -1 "$log")
echo "FAIL compact unit, fault $fault, $tool, seed $seed (exit $status): $reason"
exit 1
