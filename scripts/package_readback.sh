#!/usr/bin/env bash
# Read-back of the top's hand-off package
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 PACKAGE_DIR PLATFORM_DIR --signoff REPORT_JSON [--reports DIR] [--through PINS] [--spef-dir DIR]" >&2
  exit 2
}

[[ $# -ge 2 ]] || usage
package=$(realpath "$1")
platform=$(realpath "$2")
shift 2
signoff_report=""
report_dir=build/checks/package_readback
through=""
spef_dir=""
shell=${LAYOUT_SHELL:-openroad}
timer=${TIMING_SHELL:-sta}

while [[ $# -gt 0 ]]; do
  case $1 in
    --signoff) signoff_report=$2; shift 2 ;;
    --reports) report_dir=$2; shift 2 ;;
    --through) through=$(realpath "$2"); shift 2 ;;
    --spef-dir) spef_dir=$(realpath "$2"); shift 2 ;;
    *) usage ;;
  esac
done

# Check the inputs
[[ -f $package/SHA256SUMS ]] || { echo "readback: FAIL, no SHA256SUMS in $package"; exit 1; }
if ! (cd "$package" && sha256sum --quiet --strict -c SHA256SUMS); then
  echo "readback: FAIL, the package's files differ from its checksums"
  exit 1
fi
if [[ -z $signoff_report ]]; then
  echo "readback: FAIL, no sign-off report to compare with (--signoff)"
  exit 1
fi
if [[ ! -f $signoff_report ]]; then
  echo "readback: FAIL, no sign-off report $signoff_report"
  exit 1
fi
command -v "$shell" > /dev/null || { echo "readback: FAIL, no shell '$shell' on the path"; exit 1; }
command -v "$timer" > /dev/null || { echo "readback: FAIL, no timer '$timer' on the path"; exit 1; }
mkdir -p "$report_dir"

# Make a run-time copy of the cell views without the clock gates' enable condition
# The timer reads the condition on the CLK to GCLK arc of ICGx cells against the case analysis and
# stops the clock of every gated register in the shift mode, although SE is held at 1 there.
kit=$report_dir/platform
rm -rf "$kit"
mkdir -p "$kit/lib/NLDM"
ln -s "$platform/lef" "$kit/lef"
for file in "$platform"/lib/NLDM/*; do
  case $(basename "$file") in
    asap7sc7p5t_SEQ_*.lib) grep -v 'when : "(ENA) + (!ENA \* SE)";' "$file" > "$kit/lib/NLDM/$(basename "$file")" ;;
    *) ln -s "$(realpath "$file")" "$kit/lib/NLDM/$(basename "$file")" ;;
  esac
done
echo "readback: $package, $(grep -m1 '^commit:' "$package/manifest.txt")"

# Link the block netlist with the cells' views alone
status=0
PACKAGE_DIR=$package PLATFORM_DIR=$(realpath "$kit") READBACK_MODE=block READBACK_CORNER=slow \
  "$timer" -threads 2 -no_splash -exit scripts/package_readback.tcl > "$report_dir/block.log" 2>&1
if ! grep -E '^readback: block (PASS|FAIL)' "$report_dir/block.log"; then
  echo "readback: block FAIL, last lines:"
  tail -5 "$report_dir/block.log"
fi
grep -qE '^readback: block PASS' "$report_dir/block.log" || status=1

# Time each mode at each corner, each session fresh and on two threads, two at a time
sessions=("func slow" "func typical" "func fast" "shift slow" "shift typical" "shift fast")
running=0
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  echo "readback: timing $mode $corner"
  PACKAGE_DIR=$package PLATFORM_DIR=$(realpath "$kit") READBACK_MODE=$mode READBACK_CORNER=$corner \
    READBACK_THROUGH=$through READBACK_SPEF_DIR=$spef_dir "$shell" -threads 2 -no_splash -exit scripts/package_readback.tcl \
    > "$report_dir/${mode}_$corner.log" 2>&1 &
  running=$((running + 1))
  if [[ $running -eq 2 ]]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Collect each session's figures
results=$report_dir/results.txt
: > "$results"
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$report_dir/${mode}_$corner.log
  grep -E '^readback: ' "$log"
  line=$(grep -E "^readback: $mode $corner PASS, setup " "$log")
  if [[ -z $line ]]; then
    grep -qE "^readback: $mode $corner FAIL" "$log" || { echo "readback: $mode $corner FAIL, last lines:"; tail -5 "$log"; }
    status=1
    continue
  fi
  setup=$(sed -E 's/.* setup ([-+0-9.]+) ps.*/\1/' <<< "$line")
  hold=$(sed -E 's/.* hold ([-+0-9.]+) ps.*/\1/' <<< "$line")
  echo "$mode $corner $setup $hold" >> "$results"
done
[[ $status -eq 0 ]] || { echo "readback: FAIL"; exit 1; }

# Compare with the sign-off run
# The package carries sign-off's extraction and reference registers, so every slack must lie
# within 5 ps of sign-off's.
python3 - "$results" "$signoff_report" << 'EOF'
import json
import sys

bound = 5.0
codes = {"slow": "SS", "typical": "TT", "fast": "FF"}
figures = json.load(open(sys.argv[2]))["figures"] if sys.argv[2] else {}
failed = False
print(f"readback: {'mode':6} {'corner':7} {'setup ps':>9} {'sign-off':>9} {'hold ps':>9} {'sign-off':>9}")
for line in open(sys.argv[1]):
    mode, corner, setup, hold = line.split()
    setup, hold = float(setup), float(hold)
    row = [f"{setup:+9.1f}", "", f"{hold:+9.1f}", ""]
    if setup < 0 or hold < 0:
        print(f"readback: {mode} {corner} FAIL, negative slack")
        failed = True
    if figures:
        for index, (kind, value) in enumerate((("setup", setup), ("hold", hold))):
            key = f"{kind}_slack_{mode}_{codes[corner]}_ns"
            if key not in figures:
                print(f"readback: FAIL, the sign-off report has no figure {key}")
                failed = True
                continue
            reference = figures[key] * 1000.0
            row[2 * index + 1] = f"{reference:+9.1f}"
            if abs(value - reference) > bound:
                print(f"readback: {mode} {corner} FAIL, {kind} {value:+.1f} ps against sign-off's "
                      f"{reference:+.1f} ps, more than {bound:.1f} ps apart")
                failed = True
    print(f"readback: {mode:6} {corner:7} {row[0]} {row[1]:>9} {row[2]} {row[3]:>9}")
print("readback: FAIL" if failed else "readback: PASS")
sys.exit(1 if failed else 0)
EOF
