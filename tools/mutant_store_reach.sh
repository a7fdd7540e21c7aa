#!/usr/bin/env bash
# Write queue distances over the bench runs
set -uo pipefail

# Run every bench run of the top with the store checks bound in, from the project root
folder=${1:-build/mutant_store_reach}
threads=${THREADS:-2}
least_allowed=4
mkdir -p "$folder"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/goldeye_bci.json"))["bench"]["plusargs"]))')
[[ ${#runs[@]} -gt 0 ]] || { echo "store reach FAIL: no runs in designs/goldeye_bci.json"; exit 1; }

failures=0
least=99
reads=0
for run in "${runs[@]}"; do
  name=${run//+/}
  name=${name// /,}
  log=$folder/$name.log
  start=$SECONDS

  # Check the run itself
  # shellcheck disable=SC2086
  "${POPPY:-poppy}" sim -f tb/goldeye_bci_tb.f tb/bci_store_checks.sv --top goldeye_bci_tb --seed 1 \
    --threads 1 --build-threads "$threads" --cache "$folder/cache" $run +period_ns=0.943 > "$log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "store reach: $name FAILED (exit $status), see $log"
    grep -m 5 -E 'ERROR|Error|error' "$log"
    failures=$((failures + 1))
    continue
  fi

  # Take the least distance of each slice
  run_reads=0
  run_least=99
  while read -r count distance; do
    run_reads=$((run_reads + count))
    ((distance < run_least)) && run_least=$distance
  done < <(sed -n 's/^store checks .*: \([0-9]*\) reads met two queued beats for one word pair, least distance \([0-9]*\)$/\1 \2/p' "$log")
  if ! grep -q '^store checks ' "$log"; then
    echo "store reach: $name printed no store checks, see $log"
    failures=$((failures + 1))
    continue
  fi
  reads=$((reads + run_reads))
  ((run_least < least)) && least=$run_least
  if ((run_reads > 0)); then
    echo "store reach: $name passes in $((SECONDS - start)) s, $run_reads reads met two queued beats, least distance $run_least"
  else
    echo "store reach: $name passes in $((SECONDS - start)) s, no read met two queued beats"
  fi
done

# Judge the runs together
if ((failures > 0)); then
  echo "store reach FAIL: $failures runs failed"
  exit 1
fi
if ((reads == 0)); then
  echo "store reach FAIL: no run placed two queued beats for one word pair under a read"
  exit 1
fi
if ((least < least_allowed)); then
  echo "store reach FAIL: two queued beats for one word pair stood $least entries apart"
  exit 1
fi
echo "store reach PASS: $reads reads met two queued beats for one word pair, least distance $least"
