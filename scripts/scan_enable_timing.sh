#!/usr/bin/env bash
# Timing of scan_en changes
set -uo pipefail
cd "$(dirname "$0")/.."

slice_out=build/signoff/bci_slice
top_out=build/signoff/goldeye_bci
views=build/bci_slice/final/views
report_dir=build/checks/scan_enable_timing
mode=shift
corner=SS
tester_period=""
timer=${TIMER:-sta}

usage() {
  echo "usage: $0 [--slice-out DIR] [--top-out DIR] [--views DIR] [--reports DIR] [--corner SS|TT|FF]" >&2
  echo "       [--tester-period NS]" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --slice-out) slice_out=$2; shift 2 ;;
    --top-out) top_out=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --reports) report_dir=$2; shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --tester-period) tester_period=$2; shift 2 ;;
    *) usage ;;
  esac
done
view_corner=$(case $corner in SS) echo slow ;; TT) echo typical ;; FF) echo fast ;; esac)
[[ -n $view_corner ]] || usage
library_dir=build/platform/asap7/lib/NLDM

# Check the inputs
status=0
for file in "$slice_out/layout/final.v" "$slice_out/parasitics/$corner.spef" \
  "$top_out/layout/final.v" "$top_out/parasitics/$corner.spef" "$views/bci_slice_$view_corner.lib" \
  flow/constraints/bci_slice.sdc flow/constraints/goldeye_bci.sdc "$library_dir/fakeram_256x64.lib"; do
  if [[ ! -f $file ]]; then
    echo "scan_enable_timing: FAIL, no file $file"
    status=1
  fi
done
if ! command -v "${timer%% *}" > /dev/null; then
  echo "scan_enable_timing: FAIL, no timer '$timer' on the path"
  status=1
fi
[[ $status -eq 0 ]] || exit 1
mkdir -p "$report_dir"
echo "scan_enable_timing: mode $mode at $corner, tester period ${tester_period:-of the constraints}, logs in $report_dir"

# Run one session a level, one thread each
run_level() {
  local level=$1 out=$2
  local dir=$report_dir/$level
  mkdir -p "$dir"
  LEVEL=$level SIGNOFF_MODE=$mode CORNER=$corner LIBRARY_DIR=$library_dir REPORT_DIR=$dir \
    NETLIST=$out/layout/final.v SPEF=$out/parasitics/$corner.spef SDC_FILE=flow/constraints/$level.sdc \
    SLICE_VIEW=$views/bci_slice_$view_corner.lib TESTER_PERIOD_NS=$tester_period \
    $timer -threads 1 -no_init -no_splash -exit scripts/scan_enable_timing.tcl > "$dir/session.log" 2>&1
  echo $? > "$dir/status"
}

run_level bci_slice "$slice_out" &
run_level goldeye_bci "$top_out" &
wait

# Judge each level by its session's last line
for level in bci_slice goldeye_bci; do
  dir=$report_dir/$level
  grep -E '^scan_enable_timing: ' "$dir/session.log" | grep -v " $level $mode $corner \(PASS\|FAIL\)"
  verdict=$(grep -E "^scan_enable_timing: $level $mode $corner (PASS|FAIL)" "$dir/session.log" | tail -1)
  echo "${verdict:-scan_enable_timing: $level $mode $corner FAIL, the session ended with status $(cat "$dir/status") and no verdict}"
  if [[ -z $verdict ]]; then
    tail -3 "$dir/session.log"
  fi
  if [[ $(cat "$dir/status") != 0 || $verdict != *" PASS, "* ]]; then
    status=1
  fi
done

if [[ $status -eq 0 ]]; then
  echo "scan_enable_timing: PASS at both levels"
else
  echo "scan_enable_timing: FAIL"
fi
exit $status
