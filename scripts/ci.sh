#!/usr/bin/env bash
# Checks on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
listed=""
threads="${THREADS:-8}"

# Run one named step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    listed="$listed $name"
    echo "ci: step $name FAILED after $((SECONDS - start)) s, a miss listed in signoff/pending"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED after $((SECONDS - start)) s"
  fi
}

# Fail a negative placed setup slack unless signoff/pending lists it. Hold is judged
# after the clock tree, since placement times ideal clocks with no hold repair.
placed_slack() {
  local report status=0
  for mode in func shift capture mbist tap; do
    report="build/elmali_fec/timing/$mode.rpt"
    for kind in max; do
      local slack
      slack=$(awk -v k="$kind" '$1 == "worst" && $2 == "slack" && $3 == k { print $4; exit }' "$report" 2>/dev/null)
      if [ -z "$slack" ]; then
        echo "ci: no $kind slack in $report"
        status=1
        continue
      fi
      local key="placed_${kind}_slack_$mode"
      echo "ci: $key $slack ns"
      if awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
        if grep -q "^$key " signoff/pending 2>/dev/null; then
          echo "ci: $key is negative and listed in signoff/pending"
        else
          echo "ci: $key is negative and not listed in signoff/pending"
          status=1
        fi
      fi
    done
  done
  return $status
}

# Fail on router DRC violations left after detailed routing unless signoff/pending lists them
route_drc() {
  local log="build/elmali_fec/flow/logs/ihp-sg13g2/elmali_fec/base/5_2_route.log"
  local count
  count=$(awk '/Number of violations =/ { value = $NF } END { sub(/\.$/, "", value); print value }' "$log" 2>/dev/null)
  if [ -z "$count" ]; then
    echo "ci: no violation count in $log"
    return 1
  fi
  echo "ci: router DRC violations $count"
  if [ "$count" -ne 0 ] && ! grep -q "^route_drc " signoff/pending 2>/dev/null; then
    return 1
  fi
  return 0
}

step model python3 model/selftest.py
step signoff-function signoff run signoff/elmali_fec.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j "$threads"
step synthesis make THREADS="$threads" synth
step floorplan make THREADS="$threads" floorplan
step placement make THREADS="$threads" place
step placed-timing make THREADS="$threads" placed-timing
step placed-slack placed_slack
step early-signoff make early
step floorplan-check make check-floorplan
step clock-tree make THREADS="$threads" cts
step routing make THREADS="$threads" route
step route-drc route_drc
step eco-stage make THREADS="$threads" final
step routed-checks make THREADS="$threads" routed-checks
step equivalence make THREADS="$threads" equivalence

echo "ci: misses listed in signoff/pending:${listed:- none}"
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
