#!/usr/bin/env bash
# Cell breakdown of layout databases
set -uo pipefail
cd "$(dirname "$0")/.."

shell=${LAYOUT_SHELL:-openroad}
platform=${PLATFORM_DIR:-build/platform/asap7}
slice_lef=${SLICE_LEF:-build/bci_slice/final/bci_slice.lef}
netlist=""
report_dir=build/checks/cell_breakdown

usage() {
  echo "usage: $0 [--netlist SYNTHESIZED.v] [--reports DIR] FILE.odb|FILE.def|FILE.v ..." >&2
  echo "       LAYOUT_SHELL names the OpenROAD shell that reads the databases (default openroad)" >&2
  exit 2
}

files=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --reports) report_dir=$2; shift 2 ;;
    -*) usage ;;
    *) files+=("$1"); shift ;;
  esac
done
[[ ${#files[@]} -gt 0 ]] || usage
if ! command -v "$shell" > /dev/null; then
  echo "cell_breakdown: FAIL, no shell '$shell' on the path"
  exit 1
fi
if [[ -n $netlist && ! -f $netlist ]]; then
  echo "cell_breakdown: FAIL, no synthesis netlist $netlist"
  exit 1
fi
mkdir -p "$report_dir"

# Give a DEF the kit's LEF files and the slice's abstract
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs+=" $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs+=" $platform/lef/fakeram_256x64.lef"
[[ -f $slice_lef ]] && lefs+=" $slice_lef"

# Run one file at a time, and fail a run that stops before its last line
status=0
for file in "${files[@]}"; do
  name=$(basename "$(dirname "$file")")_$(basename "$file" | tr . _)
  log=$report_dir/$name.log
  echo "cell_breakdown: $file, log in $log"
  if [[ ! -f $file ]]; then
    echo "cell_breakdown: FAIL, no file $file"
    status=1
    continue
  fi
  CELL_DATABASE=$file SYNTH_NETLIST=$netlist CELL_LEFS="$lefs" \
    "$shell" -threads 1 -no_splash -exit scripts/cell_breakdown.tcl > "$log" 2>&1
  grep '^cell_breakdown: ' "$log"
  if ! grep -q '^cell_breakdown: done$' "$log"; then
    echo "cell_breakdown: FAIL, $file gave no table, last lines:"
    tail -5 "$log"
    status=1
  fi
done
exit $status
