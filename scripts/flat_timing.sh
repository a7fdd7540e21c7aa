#!/usr/bin/env bash
# Flat timing, clock insertion and clock slew sessions
set -uo pipefail
cd "$(dirname "$0")/.."

slice_out=build/signoff/bci_slice
top_out=build/signoff/goldeye_bci
slice_netlist=""
top_netlist=""
sdc=flow/constraints/goldeye_bci.sdc
report_dir=build/checks/flat
modes="func shift"
corners="SS TT FF"
estimate=0
ideal=0
jobs=2
timer=${TIMER:-sta}

usage() {
  echo "usage: $0 [--slice-out DIR] [--top-out DIR] [--slice-netlist FILE] [--top-netlist FILE] [--sdc FILE]" >&2
  echo "       [--reports DIR] [--modes 'func shift'] [--corners 'SS TT FF'] [--jobs N]" >&2
  echo "       [--estimate [--ideal-clocks]]" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --slice-out) slice_out=$2; shift 2 ;;
    --top-out) top_out=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --reports) report_dir=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --estimate) estimate=1; shift ;;
    --ideal-clocks) ideal=1; shift ;;
    *) usage ;;
  esac
done
slice_netlist=${slice_netlist:-$slice_out/layout/final.v}
top_netlist=${top_netlist:-$top_out/layout/final.v}
checks="flat_timing port_skew clock_slew port_margins clock_arrivals"
pattern=${checks// /|}

# Fail every check at once when an input is missing
fail_all() {
  for check in $checks; do
    echo "$check: FAIL, $1"
  done
  exit 1
}

if [[ $ideal -eq 1 && $estimate -eq 0 ]]; then
  fail_all "--ideal-clocks is allowed only with --estimate"
fi
for file in "$slice_netlist" "$top_netlist" "$sdc"; do
  [[ -f $file ]] || fail_all "no file $file"
done
if [[ $estimate -eq 0 ]]; then
  for corner in $corners; do
    for file in "$slice_out/parasitics/$corner.spef" "$top_out/parasitics/$corner.spef"; do
      [[ -f $file ]] || fail_all "no parasitics $file (--estimate times without them, and never passes)"
    done
  done
fi
if ! command -v "${timer%% *}" > /dev/null; then
  fail_all "no timer '$timer' on the path"
fi
if [[ $estimate -eq 1 ]]; then
  echo "flat_timing: note: estimate, a missing SPEF is passed over and no check can pass"
fi
mkdir -p "$report_dir"

# Make a run-time copy of the cell views without the clock gates' enable condition
# The timer reads the condition on the CLK to GCLK arc of ICGx cells against the case analysis and
# stops the clock of every gated register in the shift mode, although SE is held at 1 there.
# The arc is a plain clock path in both modes, as sign-off also times it.
kit_views=build/platform/asap7/lib/NLDM
views=$report_dir/platform/lib/NLDM
rm -rf "$report_dir/platform"
mkdir -p "$views"
for file in "$kit_views"/*; do
  case $(basename "$file") in
    asap7sc7p5t_SEQ_*.lib) grep -v 'when : "(ENA) + (!ENA \* SE)";' "$file" > "$views/$(basename "$file")" ;;
    *) ln -s "$(realpath "$file")" "$views/$(basename "$file")" ;;
  esac
done
removed=$(cat "$kit_views"/asap7sc7p5t_SEQ_*.lib | grep -c 'when : "(ENA) + (!ENA \* SE)";')
echo "flat_timing: cell views in $views, $removed clock gate enable conditions taken out"

# Run one session: mode, corner
run_session() {
  local mode=$1 corner=$2
  local dir=$report_dir/${mode}_$corner
  mkdir -p "$dir"

  # Count port budgets from the top's own registers, as the top's sign-off does
  # In the flat netlist the slices' registers join the mean arrival and move the reference pin
  # about 5 ps earlier, which the integration notes do not ask for.
  local session_sdc=$dir/top_reference.sdc
  local effective=$top_out/timing/$mode/$corner/effective.sdc
  cp "$sdc" "$session_sdc"
  for clock in clk reg_clk; do
    local pin
    pin=$(grep -o -m1 "clock \[get_clocks {$clock}\] .*-reference_pin \[get_pins {[^}]*}\]" "$effective" 2> /dev/null \
      | sed 's/.*-reference_pin \[get_pins {\([^}]*\)}\]/\1/')
    if [[ -z $pin ]]; then
      echo "flat_timing: $mode $corner FAIL, no reference pin of $clock in $effective"
      echo 1 > "$dir/status"
      return
    fi
    sed -i "s|\[at_mean_arrival $clock\]|[list -clock $clock -reference_pin [get_pins {$pin}]]|" "$session_sdc"
  done
  if grep -q at_mean_arrival "$session_sdc"; then
    echo "flat_timing: $mode $corner FAIL, $session_sdc still counts from the mean arrival"
    echo 1 > "$dir/status"
    return
  fi

  SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner CORNER=$corner PLATFORM_DIR=$report_dir/platform \
    SLICE_NETLIST=$slice_netlist TOP_NETLIST=$top_netlist \
    SLICE_SPEF=$slice_out/parasitics/$corner.spef TOP_SPEF=$top_out/parasitics/$corner.spef \
    SDC_FILE=$session_sdc SLICE_COUNT=8 REPORT_DIR=$dir \
    ESTIMATE=$estimate IDEAL_CLOCKS=$ideal \
    $timer -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
    | tee "$dir/session.log" | grep --line-buffered -E "^($pattern): "
  echo "${PIPESTATUS[0]}" > "$dir/status"
}

# Run the sessions, a few at a time, one thread each
echo "flat_timing: $slice_netlist and $top_netlist, modes $modes, corners $corners, logs in $report_dir"
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
  done
done
running=0
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  rm -f "$report_dir/${mode}_$corner/status"
  echo "flat_timing: start $mode $corner"
  run_session "$mode" "$corner" &
  running=$((running + 1))
  if [[ $running -ge $jobs ]]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Judge each check over all sessions, a session that stopped early failing every check
declare -A failed
declare -A estimated
for check in $checks; do
  failed[$check]=0
  estimated[$check]=0
done
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  dir=$report_dir/${mode}_$corner
  log=$dir/session.log
  status=$(cat "$dir/status" 2>/dev/null || echo none)
  if [[ $status != 0 ]] || ! grep -q "^flat_timing: $mode $corner done in " "$log"; then
    echo "flat_timing: $mode $corner session ended with status $status before its checks were done, last lines:"
    tail -5 "$log"
    for check in $checks; do
      failed[$check]=$((failed[$check] + 1))
    done
    continue
  fi
  for check in $checks; do
    verdict=$(grep -E "^$check: $mode $corner (PASS|FAIL|ESTIMATE)" "$log" | tail -1)
    case $verdict in
      "$check: $mode $corner PASS"*) ;;
      "$check: $mode $corner ESTIMATE"*) estimated[$check]=$((estimated[$check] + 1)) ;;
      *) failed[$check]=$((failed[$check] + 1)) ;;
    esac
  done
done

status=0
for check in $checks; do
  if [[ ${failed[$check]} -gt 0 ]]; then
    echo "$check: FAIL in ${failed[$check]} of ${#sessions[@]} sessions"
    status=1
  elif [[ ${estimated[$check]} -gt 0 ]]; then
    echo "$check: FAIL, estimate only in ${estimated[$check]} of ${#sessions[@]} sessions, no pass without parasitics"
    status=1
  else
    echo "$check: PASS in ${#sessions[@]} sessions"
  fi
done
exit $status
