#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
# Steps that read nothing that another running step writes run side by side in lanes, each lane
# a sequence of steps in the background; the run waits for every lane before the steps that read
# their results. A step's result is a file of its own, so that a lane's count reaches the summary,
# and a step without a result file counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result
names=()
lanes=()

# Run one step, log it and write its result: name, command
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
  printf '%-20s %s (%d s)\n' "$name" "$result" $((SECONDS - start)) > "$log_dir/$name.result"
  echo "signoff: $name: $result, exit status $status, $((SECONDS - start)) s"
  if [[ $result == FAIL ]]; then
    tail -5 "$log"
  fi
}

# Run steps in order in the foreground: name command, ...
# Each argument is one step, its name first.
run() {
  local entry
  for entry in "$@"; do
    read -r -a words <<< "$entry"
    names+=("${words[0]}")
    step "${words[@]}"
  done
}

# Run steps in order in a lane of their own in the background: name command, ...
lane() {
  local entry
  for entry in "$@"; do
    read -r -a words <<< "$entry"
    names+=("${words[0]}")
  done
  ( for entry in "$@"; do read -r -a words <<< "$entry"; step "${words[@]}"; done ) &
  lanes+=($!)
}

# Wait for every lane
join() {
  local pid
  for pid in "${lanes[@]}"; do
    wait "$pid"
  done
  lanes=()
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

# Build the slice to GDS
run "technology make technology" "layout-slice make final-slice"

# Sign off the slice beside the top's layout, which reads only the slice's views
# The top is built in a make run of its own, so that its synthesis reads the slice's views. The
# top's sign-off comes after the slice's, whose report gives it the slices' power and level.
lane "signoff-slice signoff_level bci_slice"
lane "layout-top make final-top"
join

# Sign off the top beside the own checks that read no sign-off output
lane "signoff-top signoff_level goldeye_bci"
lane "package make package" \
  "equiv-top make equiv-top" \
  "status-probe make status-probe" \
  "status-edges make check-status-edges check-status-edges-faults" \
  "high-half make check-high-half check-high-half-fault" \
  "power-rule make power-rule power-rule-fault" \
  "scan-shift-slice make scan-shift-slice" \
  "scan-shift-top make scan-shift-top" \
  "four-state scripts/four_state_check.sh" \
  "mutant-proofs make mutant-proofs" \
  "mutant-store-reach make mutant-store-reach" \
  "floorplan make check-floorplan" \
  "withdrawn-shape make check-shape"
join

# The own checks that read the sign-off outputs, in two lanes
# A flat session of both levels grows to about 9.4 GB. Three of the view agreement's beside three
# of flat-timing's ran out of the machine's 47 GB, and the kernel stopped two of flat-timing's
# sessions (run r33), so each lane runs two at a time.
lane "view-agreement make VIEW_AGREEMENT_JOBS=2 view-sources-fault view-agreement view-agreement-fault"
lane "package-readback make package-readback" \
  "flat-timing make FLAT_TIMING_JOBS=2 flat-timing" \
  "clock-arrivals-fault make clock-arrivals-fault" \
  "scan-enable-timing make scan-enable-timing scan-enable-timing-fault" \
  "scan-boundary make scan-boundary" \
  "levels make check-levels" \
  "spare-report make spare-report" \
  "power-breakdown make power-breakdown" \
  "spare-report-fault make spare-report-fault"
join

# Count every step from its result file
passed=0
failed=0
for name in "${names[@]}"; do
  if [[ -f $log_dir/$name.result ]]; then
    cat "$log_dir/$name.result"
    if grep -q ' PASS ' "$log_dir/$name.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  else
    printf '%-20s FAIL (no result)\n' "$name"
    failed=$((failed + 1))
  fi
done
echo "signoff: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
