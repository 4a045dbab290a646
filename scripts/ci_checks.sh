#!/bin/bash
# Runs every CI check, keeps each log under build/ci and ends with the pass and fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

report() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($seconds s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

run_check() {
  local name=$1
  local limit=$2
  shift 2
  local start=$(date +%s)
  timeout "$limit" "$@" >"build/ci/$name.log" 2>&1
  report "$name" $? $(( $(date +%s) - start ))
}

# The flow through placement takes the longest, so it runs beside the other checks.
PLACED=build/flow/3_place.odb
flow_start=$(date +%s)
timeout 7200 make place-all >build/ci/flow_place.log 2>&1 &
flow_pid=$!

# UNIT CHECKS
run_check reference_model 600 make test-model
run_check bch_units 1200 make test-bch
run_check lock_unit 600 make test-lock
run_check rx_units 900 make test-rx
run_check rx_latency 900 make rx-latency
run_check control_units 900 make test-units-f
run_check datapath_units 900 make test-units-g

# SIGN-OFF ON THE SOURCES
run_check signoff_front 5400 make signoff-front

# FLOW THROUGH PLACEMENT
wait $flow_pid
report flow_place $? $(( $(date +%s) - flow_start ))
run_check signoff_early 1800 signoff run signoff/pawnee_ras.toml --early $PLACED --out build/signoff/early
run_check sdc_check 600 make sdc-check SDC_CHECK_DB=$PLACED
run_check floorplan_check 600 make floorplan-check

echo "CI checks failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
