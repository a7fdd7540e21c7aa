#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0
results=()

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  echo "signoff: $name: $*, log in $log"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local result=PASS
  [[ $status -eq 0 ]] || result=FAIL
  results+=("$(printf '%-16s %s (%d s)' "$name" "$result" $((SECONDS - start)))")
  echo "signoff: $name: $result, exit status $status, $((SECONDS - start)) s"
  if [[ $result == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -5 "$log"
  fi
}

# Run the sign-off command on one level and judge its verdict
# With SIGNOFF_RECORD set, each level's run also writes its figures into runs/signoff.csv, to be
# committed after a change that moves them. SIGNOFF_RELEASE applies the release bars, under which
# an open item fails.
# Only SIGNOFF PASS counts. An open verdict exits 0 with every miss on the pending list, so the
# verdict in the run's report decides here.
signoff_level() {
  signoff run "signoff/$1.toml" --out "build/signoff/$1" ${SIGNOFF_RECORD:+--record} \
    ${SIGNOFF_RELEASE:+--release} || return 1
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    "build/signoff/$1/report.json") || return 1
  echo "verdict of $1: SIGNOFF $verdict"
  [[ $verdict == PASS ]]
}

# Build both levels to GDS
# The top is built in a make run of its own, so that its synthesis reads the slice's views.
step technology make technology
step layout-slice make final-slice
step layout-top make final-top

# Run the sign-off command on each level, the slice first
step signoff-slice signoff_level bci_slice
step signoff-top signoff_level goldeye_bci

# Write the hand-off package and read the top's back
step package make package
step package-readback make package-readback

# Run the project's own checks
step equiv-top make equiv-top
step status-probe make status-probe
step status-edges make check-status-edges check-status-edges-faults
step high-half make check-high-half check-high-half-fault
step power-rule make power-rule power-rule-fault
step scan-shift-slice make scan-shift-slice
step scan-shift-top make scan-shift-top
step four-state scripts/four_state_check.sh
step mutant-proofs make mutant-proofs
step mutant-store-reach make mutant-store-reach
step flat-timing make flat-timing
step clock-arrivals-fault make clock-arrivals-fault
step view-agreement make view-sources-fault view-agreement view-agreement-fault
step scan-enable-timing make scan-enable-timing scan-enable-timing-fault
step scan-boundary make scan-boundary
step levels make check-levels
step spare-report make spare-report
step power-breakdown make power-breakdown
step spare-report-fault make spare-report-fault
step floorplan make check-floorplan
step withdrawn-shape make check-shape

printf '%s\n' "${results[@]}"
echo "signoff: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
