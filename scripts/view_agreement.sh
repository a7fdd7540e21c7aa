#!/usr/bin/env bash
# Slice views against flat timing
set -uo pipefail
cd "$(dirname "$0")/.."

slice_out=build/signoff/bci_slice
top_out=build/signoff/goldeye_bci
views=build/bci_slice/final/views
sdc=flow/constraints/goldeye_bci.sdc
report_dir=build/checks/view_agreement
modes="func shift"
corners="SS TT FF"
tolerance=5
jobs=4
flat_from=
timer=${TIMER:-sta}
python=${PYTHON:-python3}

usage() {
  echo "usage: $0 [--slice-out DIR] [--top-out DIR] [--views DIR] [--sdc FILE] [--reports DIR]" >&2
  echo "       [--modes 'func shift'] [--corners 'SS TT FF'] [--tolerance PS] [--jobs N]" >&2
  echo "       [--flat-from DIR]" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --slice-out) slice_out=$2; shift 2 ;;
    --top-out) top_out=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --reports) report_dir=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --tolerance) tolerance=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --flat-from) flat_from=$2; shift 2 ;;
    *) usage ;;
  esac
done
slice_netlist=$slice_out/layout/final.v
top_netlist=$top_out/layout/final.v

fail() {
  echo "view_agreement: FAIL, $1"
  exit 1
}

# Check every input before any session starts
declare -A view_names=([SS]=slow [TT]=typical [FF]=fast)
for file in "$slice_netlist" "$top_netlist" "$sdc"; do
  [[ -f $file ]] || fail "no file $file"
done
for corner in $corners; do
  [[ -n ${view_names[$corner]:-} ]] || fail "unknown corner $corner"
  for file in "$slice_out/parasitics/$corner.spef" "$top_out/parasitics/$corner.spef" \
    "$views/bci_slice_${view_names[$corner]}.lib"; do
    [[ -f $file ]] || fail "no file $file"
  done
done
command -v "${timer%% *}" > /dev/null || fail "no timer '$timer' on the path"
rm -rf "$report_dir"
mkdir -p "$report_dir"

# Make a run-time copy of the cell views without the clock gates' enable condition
# The timer reads the condition on the CLK to GCLK arc of ICGx cells against the case analysis and
# stops the clock of every gated register in the shift mode, although SE is held at 1 there.
kit_views=build/platform/asap7/lib/NLDM
cell_views=$report_dir/platform/lib/NLDM
mkdir -p "$cell_views"
for file in "$kit_views"/*; do
  case $(basename "$file") in
    asap7sc7p5t_SEQ_*.lib) grep -v 'when : "(ENA) + (!ENA \* SE)";' "$file" > "$cell_views/$(basename "$file")" ;;
    *) ln -s "$(realpath "$file")" "$cell_views/$(basename "$file")" ;;
  esac
done

# Count port budgets from the top's sign-off reference registers: mode, corner, session SDC
reference_sdc() {
  local mode=$1 corner=$2 session_sdc=$3
  local effective=$top_out/timing/$mode/$corner/effective.sdc
  cp "$sdc" "$session_sdc"
  for clock in clk reg_clk; do
    local pin
    pin=$(grep -o -m1 "clock \[get_clocks {$clock}\] .*-reference_pin \[get_pins {[^}]*}\]" "$effective" 2> /dev/null \
      | sed 's/.*-reference_pin \[get_pins {\([^}]*\)}\]/\1/')
    if [[ -z $pin ]]; then
      echo "view_agreement: $mode $corner FAIL, no reference pin of $clock in $effective"
      return 1
    fi
    sed -i "s|\[at_mean_arrival $clock\]|[list -clock $clock -reference_pin [get_pins {$pin}]]|" "$session_sdc"
  done
  if grep -q at_mean_arrival "$session_sdc"; then
    echo "view_agreement: $mode $corner FAIL, $session_sdc still counts from the mean arrival"
    return 1
  fi
}

# Run one session: kind, mode, corner
run_session() {
  local kind=$1 mode=$2 corner=$3
  local dir=$report_dir/${kind}_${mode}_$corner
  mkdir -p "$dir"
  if ! reference_sdc "$mode" "$corner" "$dir/top_reference.sdc"; then
    echo 1 > "$dir/status"
    return
  fi
  SESSION_KIND=$kind SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner PLATFORM_DIR=$report_dir/platform \
    SLICE_VIEW=$views/bci_slice_${view_names[$corner]}.lib SLICE_NETLIST=$slice_netlist \
    TOP_NETLIST=$top_netlist SLICE_SPEF=$slice_out/parasitics/$corner.spef \
    TOP_SPEF=$top_out/parasitics/$corner.spef SDC_FILE=$dir/top_reference.sdc SLICE_COUNT=8 \
    REPORT_DIR=$dir $timer -threads 1 -no_init -no_splash -exit scripts/view_agreement.tcl 2>&1 \
    | tee "$dir/session.log" | grep --line-buffered -E '^view_agreement: '
  echo "${PIPESTATUS[0]}" > "$dir/status"
}

# Take the flat tables of an earlier run on the same netlists and parasitics
# Flat timing does not depend on the views, and its sessions take most of the run time.
sessions=()
if [[ -n $flat_from ]]; then
  for mode in $modes; do
    for corner in $corners; do
      from=$flat_from/flat_${mode}_$corner
      if [[ $(cat "$from/status" 2> /dev/null) != 0 ]] || ! grep -q "^view_agreement: flat $mode $corner done in " "$from/session.log" 2> /dev/null; then
        fail "no finished flat $mode $corner session in $flat_from"
      fi
      cp -r "$from" "$report_dir/"
      echo "view_agreement: flat $mode $corner taken from $from"
    done
  done
else
  for mode in $modes; do
    for corner in $corners; do
      sessions+=("flat $mode $corner")
    done
  done
fi

# Run the sessions, a few at a time, one thread each, the flat ones first
echo "view_agreement: views in $views, parasitics of $slice_out and $top_out, reports in $report_dir"
for mode in $modes; do
  for corner in $corners; do
    sessions+=("views $mode $corner")
  done
done
running=0
for session in "${sessions[@]}"; do
  read -r kind mode corner <<< "$session"
  echo "view_agreement: start $kind $mode $corner"
  run_session "$kind" "$mode" "$corner" &
  running=$((running + 1))
  if [[ $running -ge $jobs ]]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Refuse a session that stopped early
status=0
for session in "${sessions[@]}"; do
  read -r kind mode corner <<< "$session"
  dir=$report_dir/${kind}_${mode}_$corner
  if [[ $(cat "$dir/status" 2> /dev/null) != 0 ]] || ! grep -q "^view_agreement: $kind $mode $corner done in " "$dir/session.log"; then
    echo "view_agreement: $kind $mode $corner session stopped before its table was written, last lines:"
    tail -5 "$dir/session.log" 2> /dev/null
    status=1
  fi
done
[[ $status -eq 0 ]] || fail "a session stopped early"

# Compare the tables of each mode and corner
$python scripts/view_agreement.py --reports "$report_dir" --modes "$modes" --corners "$corners" \
  --tolerance "$tolerance"
