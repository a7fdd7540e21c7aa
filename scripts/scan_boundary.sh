#!/usr/bin/env bash
# Scan pins across the slice boundary
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 BUILD_DIR [--views DIR] [--sdc FILE] [--modes 'func shift'] [--corners 'slow fast']" >&2
  echo "       [--reports DIR] [--free-scan-en]" >&2
  exit 2
}

[[ $# -ge 1 ]] || usage
build=$1
shift
views=$build/bci_slice/final/views
sdc=flow/constraints/goldeye_bci.sdc
modes="func shift"
corners="slow fast"
report_dir=build/checks/scan_boundary
free_scan_en=0
timer=${TIMER:-sta}

while [[ $# -gt 0 ]]; do
  case $1 in
    --views) views=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --reports) report_dir=$2; shift 2 ;;
    --free-scan-en) free_scan_en=1; shift ;;
    *) usage ;;
  esac
done

# Check the inputs
top_netlist=$build/goldeye_bci/final/goldeye_bci.v
top_spef=$build/goldeye_bci/final/goldeye_bci.spef
kit_views=$build/platform/asap7/lib/NLDM
for file in "$top_netlist" "$top_spef" "$sdc" "$kit_views/fakeram_256x64.lib"; do
  if [[ ! -f $file ]]; then
    echo "scan_boundary: FAIL, no file $file"
    exit 1
  fi
done
if ! command -v "${timer%% *}" > /dev/null; then
  echo "scan_boundary: FAIL, no timer '$timer' on the path"
  exit 1
fi
mkdir -p "$report_dir"

# Make a run-time copy of the cell views without the clock gates' enable condition
# The timer reads the condition on the CLK to GCLK arc of ICGx cells against the case analysis and
# stops the clock of every gated register in the shift mode, although SE is held at 1 there.
platform=$report_dir/platform
rm -rf "$platform"
mkdir -p "$platform/lib/NLDM"
for file in "$kit_views"/*; do
  case $(basename "$file") in
    asap7sc7p5t_SEQ_*.lib) grep -v 'when : "(ENA) + (!ENA \* SE)";' "$file" > "$platform/lib/NLDM/$(basename "$file")" ;;
    *) ln -s "$(realpath "$file")" "$platform/lib/NLDM/$(basename "$file")" ;;
  esac
done
echo "scan_boundary: $top_netlist with the slice views in $views, logs in $report_dir"

# Run one session a mode and corner, one thread each
status=0
for mode in $modes; do
  for corner in $corners; do
    dir=$report_dir/${mode}_$corner
    mkdir -p "$dir"
    SIGNOFF_MODE=$mode CORNER=$corner PLATFORM_DIR=$platform SLICE_VIEWS=$views \
      TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef SDC_FILE=$sdc REPORT_DIR=$dir \
      FREE_SCAN_EN=$free_scan_en \
      $timer -threads 1 -no_init -no_splash -exit scripts/scan_boundary.tcl > "$dir/session.log" 2>&1
    session_status=$?
    grep -E '^scan_boundary: ' "$dir/session.log"
    if [[ $session_status -ne 0 ]] || ! grep -qE "^scan_boundary: $mode $corner PASS" "$dir/session.log"; then
      if ! grep -qE "^scan_boundary: $mode $corner (PASS|FAIL)" "$dir/session.log"; then
        echo "scan_boundary: $mode $corner FAIL, session ended with status $session_status, last lines:"
        tail -5 "$dir/session.log"
      fi
      status=1
    fi
  done
done

if [[ $status -eq 0 ]]; then
  echo "scan_boundary: PASS in every session"
else
  echo "scan_boundary: FAIL"
fi
exit $status
