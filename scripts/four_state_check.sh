#!/usr/bin/env bash
# Four-state check of the control outputs
set -uo pipefail
cd "$(dirname "$0")/.."

files=${1:-tb/goldeye_bci_tb.f}
out=build/four_state
seed=1
limit_seconds=600
passed=0
failed=0
mkdir -p "$out"

# Take the IDENT value that the design file's runs give
ident=$(scripts/bench_ident.py designs/goldeye_bci.json) || { echo "four-state check FAIL: no IDENT value for the bench"; exit 1; }

# Run each short run from the unknown start
for run in latency registers; do
  log=$out/$run.log
  echo "four-state: run $run from $files, log in $log"
  start=$SECONDS
  timeout "$limit_seconds" tools/four_state_sim.sh "$files" "$seed" "+test=$run" "$ident" > "$log" 2>&1
  status=$?

  # Judge it by its exit status, the bench's verdict and the unknown outputs it saw
  unknown=$(grep -c "control output unknown" "$log")
  verdicts=$(grep -c "^BENCH " "$log")
  last_verdict=$(grep "^BENCH " "$log" | tail -1)
  result=PASS
  if [[ $status -ne 0 || $unknown -ne 0 || $verdicts -ne 1 || $last_verdict != "BENCH PASS" ]]; then
    result=FAIL
  fi
  echo "four-state: run $run: exit status $status, $unknown cycles with an unknown control output, ${last_verdict:-no verdict}, $((SECONDS - start)) s: $result"
  if [[ $result == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 5 "ERROR" "$log"
  fi
done

if [[ $failed -eq 0 ]]; then
  echo "four-state check PASS: $passed of $((passed + failed)) runs passed"
  exit 0
fi
echo "four-state check FAIL: $passed of $((passed + failed)) runs passed"
exit 1
