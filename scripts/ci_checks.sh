#!/bin/bash
# Runs every CI check in order, keeps each log under build/ci and ends with the pass and fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

run_check() {
  local name=$1
  local limit=$2
  shift 2
  local start=$(date +%s)
  if timeout "$limit" "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# UNIT CHECKS
run_check reference_model 600 make test-model
run_check bch_units 900 make test-bch
run_check lock_unit 600 make test-lock
run_check rx_units 900 make test-rx
run_check rx_latency 900 make rx-latency
run_check control_units 900 make test-units-f
run_check datapath_units 900 make test-units-g

# SIGN-OFF ON THE SOURCES
run_check signoff_front 5400 make signoff-front

# FLOW THROUGH PLACEMENT
run_check flow_place 5400 make place-all
run_check signoff_early 1800 make signoff-early
run_check sdc_check 600 make sdc-check
run_check floorplan_check 600 make floorplan-check

echo "CI checks:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
