#!/usr/bin/env bash
# Withdrawn SRAM shape check
set -uo pipefail

withdrawn=fakeram_256x128
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$root/build/platform/asap7
rtl=$root/rtl
build=$root/build

while [[ $# -gt 0 ]]; do
  case $1 in
    --kit) kit=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "usage: $0 [--kit DIR] [--rtl DIR] [--build DIR]" >&2; exit 2 ;;
  esac
done

found=0

# Report one offending file
offend() {
  echo "check_withdrawn_shape: $withdrawn in $1"
  found=$((found + 1))
}

# Search one file, packed or plain
names_shape() {
  case $1 in
    *.gz) zgrep -qF "$withdrawn" "$1" ;;
    *) grep -qF "$withdrawn" "$1" ;;
  esac
}

# Require the run-time kit, since a missing copy proves nothing
if [[ ! -d $kit/lef || ! -d $kit/lib ]]; then
  echo "check_withdrawn_shape: FAIL, no run-time kit at $kit (run scripts/setup_technology.sh)"
  exit 1
fi

# Check the run-time kit
echo "check_withdrawn_shape: kit $kit"
scanned=0
while IFS= read -r -d '' file; do
  scanned=$((scanned + 1))
  if [[ $(basename "$file") == *"$withdrawn"* ]] || names_shape "$file"; then offend "$file"; fi
done < <(find "$kit" -type f -print0)
echo "check_withdrawn_shape: $scanned kit files scanned"

# Check the RTL
echo "check_withdrawn_shape: RTL $rtl"
scanned=0
while IFS= read -r -d '' file; do
  scanned=$((scanned + 1))
  if names_shape "$file"; then offend "$file"; fi
done < <(find "$rtl" -type f \( -name '*.sv' -o -name '*.v' -o -name '*.svh' -o -name '*.vh' \) -print0)
if [[ $scanned -eq 0 ]]; then
  echo "check_withdrawn_shape: FAIL, no RTL file found under $rtl"
  exit 1
fi
echo "check_withdrawn_shape: $scanned RTL files scanned"

# Check netlists, DEF, LEF, Liberty, GDS and databases under build
echo "check_withdrawn_shape: build outputs under $build"
scanned=0
while IFS= read -r -d '' file; do
  scanned=$((scanned + 1))
  if names_shape "$file"; then offend "$file"; fi
done < <(find -L "$build" -path "$kit" -prune -o -type f \
           \( -name '*.v' -o -name '*.v.gz' -o -name '*.sv' -o -name '*.def' -o -name '*.def.gz' \
              -o -name '*.lef' -o -name '*.lib' -o -name '*.lib.gz' -o -name '*.gds' -o -name '*.gds.gz' \
              -o -name '*.odb' \) -print0)
echo "check_withdrawn_shape: $scanned build files scanned"

if [[ $found -gt 0 ]]; then
  echo "check_withdrawn_shape: FAIL, $found files hold $withdrawn"
  exit 1
fi
echo "check_withdrawn_shape: PASS, no instance or view of $withdrawn"
