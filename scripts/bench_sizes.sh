#!/usr/bin/env bash
# Workload throughput against the buffer size
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/bench_sizes
sizes=(2 4 5)
limit_seconds=600
declare -A figure
failed=0
mkdir -p "$out"

# Take the IDENT value that the design file's runs give
ident=$(scripts/bench_ident.py designs/goldeye_bci.json) || { echo "sizes FAIL: no IDENT value for the bench"; exit 1; }

# Build and run the workload at each QUADS_IN_FLIGHT
for size in "${sizes[@]}"; do
  folder=$out/quads_$size
  echo "sizes: building the bench with QUADS_IN_FLIGHT = $size, log in $folder.build.log"
  if ! verilator --binary --timing -Wno-fatal -j 2 --build-jobs 2 +define+BCI_QUADS_IN_FLIGHT=$size \
      -f tb/goldeye_bci_tb.f --top-module goldeye_bci_tb -Mdir "$folder" -o bench > "$folder.build.log" 2>&1; then
    echo "sizes: QUADS_IN_FLIGHT = $size: the build failed"
    failed=1
    continue
  fi

  echo "sizes: running the workload at QUADS_IN_FLIGHT = $size, log in $folder/workload.log"
  timeout "$limit_seconds" "$folder/bench" +test=workload "$ident" > "$folder/workload.log" 2>&1
  status=$?
  value=$(awk '$1 == "FIGURE" && $2 == "pixel_components_per_cycle" { print $3 }' "$folder/workload.log")
  if [[ $status -ne 0 || -z $value ]] || ! grep -qx "BENCH PASS" "$folder/workload.log"; then
    echo "sizes: QUADS_IN_FLIGHT = $size: the workload run failed (exit status $status)"
    grep -m 5 "ERROR" "$folder/workload.log"
    failed=1
    continue
  fi
  figure[$size]=$value
  echo "FIGURE pixel_components_per_cycle $value (QUADS_IN_FLIGHT = $size)"
done

# Hold the figures at 2 and 5 within 1% of the figure at 4
if [[ -n ${figure[4]:-} ]]; then
  for size in 2 5; do
    if [[ -n ${figure[$size]:-} ]] && awk -v low="${figure[$size]}" -v planned="${figure[4]}" 'BEGIN { exit !(low < 0.99 * planned) }'; then
      echo "sizes: QUADS_IN_FLIGHT = $size gives ${figure[$size]}, more than 1% below ${figure[4]} at 4"
      failed=1
    fi
  done
fi

if [[ $failed -eq 0 ]]; then
  echo "sizes PASS: the workload figure at 2 and 5 is within 1% of the figure at 4"
  exit 0
fi
echo "sizes FAIL"
exit 1
