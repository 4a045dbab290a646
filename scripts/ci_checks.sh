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

# run_beside runs a check like run_check but leaves its exit code and time in build/ci/NAME.result, for a job in
# the background.
run_beside() {
  local name=$1
  local limit=$2
  shift 2
  local start=$(date +%s)
  timeout "$limit" "$@" >"build/ci/$name.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" >"build/ci/$name.result"
}

report_beside() {
  local name=$1
  local result=(1 0)
  if [ -f "build/ci/$name.result" ]; then
    read -r -a result <"build/ci/$name.result"
  else
    echo "no result" >>"build/ci/$name.log"
  fi
  report "$name" "${result[0]}" "${result[1]}"
}

# FLOW THROUGH PLACEMENT
# CI places with the lean setting in build/ci/flow (make ci-place), beside the other checks, and the three checks of
# that placed database then run side by side. None of them judges slack.
PLACED=build/ci/flow/3_place.odb
rm -f build/ci/*.result
(
  run_beside flow_place 3600 make ci-place
  run_beside signoff_early 1800 signoff run signoff/pawnee_ras.toml --early $PLACED --out build/signoff/early &
  run_beside sdc_check 600 make sdc-check SDC_CHECK_DB=$PLACED &
  run_beside floorplan_check 600 make ci-floorplan-check &
  wait
) &
flow_pid=$!

# UNIT CHECKS
run_check reference_model 600 make test-model
run_check bch_units 1200 make test-bch
run_check lock_unit 600 make test-lock
run_check rx_units 900 make test-rx
run_check rx_latency 900 make rx-latency
run_check control_units 900 make test-units-f
run_check datapath_units 900 make test-units-g
run_check bench_reach 900 make bench-reach
run_check reset_race 600 make check-reset-race

# SIGN-OFF ON THE SOURCES
run_check signoff_front 5400 make signoff-front

# CHECKS OF THE PLACED DATABASE
wait $flow_pid
for name in flow_place signoff_early sdc_check floorplan_check; do
  report_beside $name
done

echo "CI checks failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
