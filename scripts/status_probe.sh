#!/usr/bin/env bash
# STATUS probe runs
set -uo pipefail
cd "$(dirname "$0")/.."

# Read the options
rtl=rtl
bench=tb
out=build/status_probe
expect=
tests="latency derivative workload mixed drop overtake special registers"
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --expect-bit2) expect=bit2; shift ;;
    *) echo "status probe: unknown option $1"; exit 2 ;;
  esac
done
mkdir -p "$out"

# Take the IDENT value that the design file's runs give
ident=$(scripts/bench_ident.py designs/goldeye_bci.json) || { echo "status probe: FAIL, no IDENT value for the bench"; exit 1; }

# List the sources as the bench's file list names them
{
  while read -r file; do
    case $file in
      rtl/*) echo "$rtl/${file#rtl/}" ;;
      tb/models/*) echo "$file" ;;
      tb/*) echo "$bench/${file#tb/}" ;;
    esac
  done < tb/goldeye_bci_tb.f
  echo tests/probe/status_probe.sv
} > "$out/files.f"

# Build the probe around the bench
echo "status probe: building from $rtl and $bench, log in $out/build.log"
if ! verilator --binary --timing -Wno-fatal -j 4 -f "$out/files.f" --top-module status_probe \
    -Mdir "$out/obj" -o probe > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "status probe: FAIL, the build failed"
  exit 1
fi

# Run each test and read the probe's lines
failed=0
for test in $tests; do
  log=$out/$test.log
  timeout 600 "$out/obj/probe" +test="$test" "$ident" > "$log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^PROBE bit 2 read zero' "$log"; then
    echo "status probe: $test FAIL (exit status $status), log in $log"
    failed=1
    continue
  fi
  echo "status probe: $test"
  grep '^PROBE' "$log" | sed 's/^PROBE /  /'
  if [[ $expect == bit2 ]] && ! grep -q '^PROBE bit 2 read zero ahead of 0 pieces' "$log"; then
    echo "status probe: $test FAIL, bit 2 read zero while a result piece was still to come"
    failed=1
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "status probe: FAIL"
  exit 1
fi
echo "status probe: PASS"
