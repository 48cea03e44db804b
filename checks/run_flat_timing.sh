#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/checks/flat}
top_netlist=${FLAT_TIMING_TOP_NETLIST:-build/top/final/rast_top.v}
top_spef=${FLAT_TIMING_TOP_SPEF-build/top/final/rast_top.spef}
slice_netlist=${FLAT_TIMING_SLICE_NETLIST:-build/slice/final/rast_slice.v}
slice_spef=${FLAT_TIMING_SLICE_SPEF:-build/slice/final/rast_slice.spef}
func_sdc=${FLAT_TIMING_FUNC_SDC:-constraints/rast_top.func.sdc}
shift_sdc=${FLAT_TIMING_SHIFT_SDC:-constraints/rast_top.shift.sdc}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
development=${FLAT_TIMING_DEVELOPMENT:-0}
limit=${FLAT_TIMING_TIMEOUT:-2400}
threads=${FLAT_TIMING_THREADS:-4}
jobs=${FLAT_TIMING_JOBS:-3}
setup_margin=${FLAT_TIMING_SETUP_MARGIN:-0}
hold_margin=${FLAT_TIMING_HOLD_MARGIN:-0}
latency_limit=${FLAT_TIMING_LATENCY_LIMIT:-650}
skew_limit=${FLAT_TIMING_SKEW_LIMIT:-120}
slvt_limit=${FLAT_TIMING_SLVT_LIMIT:-28}
queue_macro=${FLAT_TIMING_QUEUE_MACRO:-fakeram_256x128}
srams_expected=${FLAT_TIMING_SRAMS:-}
start=$(date +%s)

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failures=0
note=""

say() {
  echo "$1" | tee -a "$summary"
}

verdict() {
  if [ "$1" = 1 ]; then
    say "pass $2$note"
  else
    say "FAIL $2$note"
    failures=$((failures + 1))
  fi
}

# inputs
# Without the top SPEF the top's wires are not timed at all, so such a run is allowed for development only and never counts.
missing=""
for file in "$top_netlist" "$slice_netlist" "$slice_spef" "$func_sdc" "$shift_sdc"; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -z "$top_spef" ] || [ ! -f "$top_spef" ]; then
  if [ "$development" = 1 ]; then
    note=" [development: no top SPEF, not valid]"
    top_spef=""
  else
    missing="$missing ${top_spef:-top SPEF}"
  fi
elif [ "$development" = 1 ]; then
  note=" [development run, not valid]"
fi
{
  echo "top netlist    $top_netlist"
  echo "top SPEF       ${top_spef:-none}"
  echo "slice netlist  $slice_netlist"
  echo "slice SPEF     $slice_spef"
  echo "SDC            $func_sdc $shift_sdc"
} > "$out/inputs.txt"

# one sta per mode and corner; TT in func mode gives the clock arrival there
# Each holds about 4.7 GB on the final layouts, so three run at a time by default.
runs="func_SS shift_SS func_FF shift_FF func_TT"
stop() {
  for run in $runs; do
    [ -f "$out/$run/pid" ] && kill "$(cat "$out/$run/pid")" 2>/dev/null
  done
  exit 1
}
trap stop INT TERM

launch() {
  local run=$1 mode=${1%_*} corner=${1#*_} dir=$out/$1 sdc
  sdc=$func_sdc
  [ "$mode" = shift ] && sdc=$shift_sdc
  mkdir -p "$dir"
  rm -f "$dir/figures.txt" "$dir/status" "$dir/usage.txt" "$dir/pid"
  (
    CORNER=$corner SIGNOFF_MODE=$mode SDC=$sdc REPORT=$dir LIB_DIR=$lib_dir QUEUE_MACRO=$queue_macro CLOCK_REPORT=$({ [ "$mode" = func ] || [ "$corner" = SS ]; } && echo 1 || echo 0) \
    TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef SLICE_NETLIST=$slice_netlist SLICE_SPEF=$slice_spef \
    timeout -k 60 "$limit" /usr/bin/time -f "%e %M" -o "$dir/usage.txt" \
      sta -no_init -no_splash -threads "$threads" -exit checks/flat_timing.tcl > "$dir/sta.log" 2>&1 &
    echo $! > "$dir/pid"
    wait $!
    echo $? > "$dir/status"
    rm -f "$dir/pid"
  ) &
}

if [ -n "$missing" ]; then
  for run in $runs; do
    mkdir -p "$out/$run"
    rm -f "$out/$run/figures.txt"
    echo "missing input:$missing" > "$out/$run/status"
  done
else
  for run in $runs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    launch "$run"
  done
  wait
fi

# results
reason() {
  local status
  status=$(cat "$out/$1/status" 2>/dev/null || echo "no status")
  case $status in
    0) [ -s "$out/$1/figures.txt" ] && return 1; echo "$1 wrote no figures" ;;
    124|137) echo "$1 timed out after $limit s" ;;
    [0-9]*) echo "$1: sta exited $status, $(grep -m1 -E '^Error' "$out/$1/sta.log" || tail -1 "$out/$1/sta.log")" ;;
    *) echo "$1: $status" ;;
  esac
}

figure() {
  local value
  value=$(awk -v name="$2" '$1 == name { $1 = ""; sub(/^ /, ""); print; exit }' "$out/$1/figures.txt" 2>/dev/null)
  [ -n "$value" ] || return 1
  echo "$value"
}

number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$ ]] && awk -v x="$1" 'BEGIN { exit !(x > -1e6 && x < 1e6) }'
}

holds() {
  awk "BEGIN { exit !($1) }"
}

round() {
  printf "%.${2:-1}f" "$1"
}

# figures a check needs, else why it cannot run
values=()
why=""
fetch() {
  local run=$1 name value
  shift
  values=()
  why=$(reason "$run") && return 1
  for name in "$@"; do
    value=$(figure "$run" "$name") || { why="$run: no $name figure"; return 1; }
    values+=("$value")
  done
}

# gaps that void a run: registers without a clock, drivers without parasitics
gaps() {
  local run=$1 unclocked partial loaded found=""
  unclocked=$(figure "$run" unclocked_registers) || unclocked=unknown
  [ "$unclocked" = 0 ] || found="$unclocked register clock pins get no rising clock ($(figure "$run" unclocked_example))"
  if [ "$development" != 1 ]; then
    partial=$(figure "$run" partially_annotated_drivers) || partial=unknown
    loaded=$(figure "$run" unannotated_loaded_drivers) || loaded=unknown
    if [ "$partial" != 0 ] || [ "$loaded" != 0 ]; then
      found="${found:+$found, }parasitics incomplete at $partial partially annotated and $loaded unannotated drivers ($(figure "$run" incomplete_examples))"
    fi
  fi
  echo "$found"
}

judge() {
  local ok=$1 text=$2 missing
  missing=$(gaps "$3")
  if [ -n "$missing" ]; then
    verdict 0 "$text, not valid: $missing"
  else
    verdict "$ok" "$text"
  fi
}

# slack
for mode in func shift; do
  for check in setup:SS:$setup_margin hold:FF:$hold_margin; do
    IFS=: read -r kind corner margin <<< "$check"
    label="$kind $mode $corner"
    if ! fetch "${mode}_$corner" ${kind}_wns ${kind}_tns; then
      verdict 0 "$label: $why"
    elif number "${values[0]}" && number "${values[1]}"; then
      judge "$(holds "${values[0]} >= $margin" && echo 1)" \
        "$label: WNS $(round "${values[0]}") ps, TNS $(round "${values[1]}") ps (WNS at least $margin ps)" "${mode}_$corner"
    else
      verdict 0 "$label: unparsed slack '${values[0]}' '${values[1]}'"
    fi
  done
done
for run in func_SS shift_SS func_FF shift_FF func_TT; do
  mode=${run%_*}
  corner=${run#*_}
  for kind in setup hold; do
    [ "$kind:$corner" = setup:SS ] || [ "$kind:$corner" = hold:FF ] && continue
    if fetch "$run" ${kind}_wns ${kind}_tns && number "${values[0]}" && number "${values[1]}"; then
      say "figure $kind $mode $corner: WNS $(round "${values[0]}") ps, TNS $(round "${values[1]}") ps"
    else
      say "figure $kind $mode $corner: not available"
    fi
  done
done
for run in $runs; do
  if fetch "$run" unannotated_drivers unannotated_loaded_drivers partially_annotated_drivers held_gates; then
    warnings=$(grep -cE '^Warning [0-9]+: .*\.spef line' "$out/$run/sta.log")
    say "figure $run: ${values[0]} unannotated drivers (${values[1]} with loads), ${values[2]} partially annotated, $warnings SPEF warnings, ${values[3]} clock gates held open by scan_en"
  fi
done

# clock tree from the clk port
names="clock_pins_top clock_pins_slice clock_pins_sram clock_latency_min clock_latency_mean clock_latency_max clock_earliest_pins clock_latest_pins"
if fetch func_SS $names; then
  read -r top slice sram min mean max earliest latest <<< "${values[*]}"
  if ! number "$min" || ! number "$mean" || ! number "$max"; then
    verdict 0 "clock insertion delay at SS: unparsed '$min' '$mean' '$max'"
    verdict 0 "clock skew at SS: unparsed '$min' '$max'"
  elif [ -n "$srams_expected" ] && [ "$sram" -ne "$srams_expected" ]; then
    verdict 0 "clock insertion delay at SS: $sram SRAM clock pins found, $srams_expected planned"
    verdict 0 "clock skew at SS: $sram SRAM clock pins found, $srams_expected planned"
  elif [ "$top" -eq 0 ] || [ "$slice" -eq 0 ] || [ "$sram" -eq 0 ]; then
    verdict 0 "clock insertion delay at SS: clock pins found $top top, $slice slice, $sram SRAM, some level is missing"
    verdict 0 "clock skew at SS: clock pins found $top top, $slice slice, $sram SRAM, some level is missing"
  else
    pins="$((top + slice + sram)) clock pins ($top top, $slice slice, $sram SRAM)"
    judge "$(holds "$max <= $latency_limit" && echo 1)" \
      "clock insertion delay at SS: max $(round "$max") ps at ${latest%%,*}, mean $(round "$mean"), min $(round "$min") over $pins (max at most $latency_limit ps)" func_SS
    skew=$(awk -v a="$max" -v b="$min" 'BEGIN { print a - b }')
    judge "$(holds "$skew <= $skew_limit" && echo 1)" \
      "clock skew at SS: $(round "$skew") ps, from ${earliest%%,*} to ${latest%%,*} (at most $skew_limit ps)" func_SS
  fi
else
  verdict 0 "clock insertion delay at SS: $why"
  verdict 0 "clock skew at SS: $why"
fi

# clock arrival at the other corners and from hclk, as figures: the limits above hold at SS
for corner in SS TT FF; do
  if fetch func_$corner clock_pins_top clock_pins_slice clock_pins_sram clock_latency_min clock_latency_mean clock_latency_max \
      hclk_pins hclk_latency_min hclk_latency_mean hclk_latency_max; then
    read -r top slice sram min mean max hpins hmin hmean hmax <<< "${values[*]}"
    if number "$min" && number "$mean" && number "$max" && number "$hmin" && number "$hmean" && number "$hmax"; then
      say "figure clock arrival at $corner: clk max $(round "$max"), mean $(round "$mean"), min $(round "$min") ps over $((top + slice + sram)) pins; hclk max $(round "$hmax"), mean $(round "$hmean"), min $(round "$hmin") ps over $hpins pins$note"
    else
      verdict 0 "clock arrival at $corner: unparsed '$min' '$mean' '$max' '$hmin' '$hmean' '$hmax'"
    fi
  else
    verdict 0 "clock arrival at $corner: $why"
  fi
done

# threshold voltage
for level in top slice; do
  if fetch func_SS cells_$level slvt_$level; then
    read -r total slvt <<< "${values[*]}"
    if [[ $total =~ ^[0-9]+$ ]] && [[ $slvt =~ ^[0-9]+$ ]] && [ "$total" -gt 0 ]; then
      share=$(awk -v a="$slvt" -v b="$total" 'BEGIN { printf "%.1f", 100 * a / b }')
      verdict "$(holds "$share <= $slvt_limit" && echo 1)" "SLVT share of the $level: $share% ($slvt of $total standard cells, at most $slvt_limit%)"
    else
      verdict 0 "SLVT share of the $level: unparsed cell counts '$total' '$slvt'"
    fi
  else
    verdict 0 "SLVT share of the $level: $why"
  fi
done

# clock pin slew, only against a limit that the SDC sets
applies=0
for mode in func shift; do
  if fetch ${mode}_SS clock_transition_limit clock_slew_max clock_slew_worst_pin; then
    read -r transition slew pin <<< "${values[*]}"
    [ "$transition" = none ] && continue
    applies=1
    if number "$transition" && number "$slew"; then
      judge "$(holds "$slew <= $transition" && echo 1)" \
        "clock pin slew $mode SS: $(round "$slew") ps at $pin (at most $transition ps, from the SDC)" ${mode}_SS
    else
      verdict 0 "clock pin slew $mode SS: unparsed '$transition' '$slew'"
    fi
  else
    applies=1
    verdict 0 "clock pin slew $mode SS: $why"
  fi
done
if [ $applies = 0 ]; then
  slew=$(figure func_SS clock_slew_max)
  say "not applicable: clock pin slew, neither $(basename "$func_sdc") nor $(basename "$shift_sdc") sets a max_transition on a clock (largest at SS $(round "$slew") ps at $(figure func_SS clock_slew_worst_pin))$note"
fi

elapsed=$(($(date +%s) - start))
if [ $failures -gt 0 ]; then
  status=1
  say "flat timing: $failures failed$note ($elapsed s)"
elif [ -n "$note" ]; then
  status=3
  say "flat timing: development run, every check passed but none is valid ($elapsed s)"
else
  status=0
  say "flat timing: all passed ($elapsed s)"
fi

# report
{
  echo "flat timing of rast_top with every slice as its own netlist and parasitics"
  echo
  cat "$out/inputs.txt"
  echo
  cat "$summary"
  echo
  echo "latest clock pins at SS: $(figure func_SS clock_latest_pins | sed 's/,/ /g')"
  echo "earliest clock pins at SS: $(figure func_SS clock_earliest_pins | sed 's/,/ /g')"
  echo
  for run in $runs; do
    read -r seconds memory <<< "$(tail -1 "$out/$run/usage.txt" 2>/dev/null)"
    [[ ${memory:-} =~ ^[0-9]+$ ]] || { seconds=-; memory=0; }
    echo "$run: status $(cat "$out/$run/status" 2>/dev/null), $seconds s, $((memory / 1024)) MB, paths in $out/$run/setup.rpt and hold.rpt"
  done
} > "$out/report.txt"

exit $status
