#!/usr/bin/env bash
# Landing checks with a closing count. Independent steps run side by side
# (sign-off's function group of release 1.0 and of revision 1 on 4 cores
# each, beside the flow on 8), each into its own log, which is printed when
# the step ends.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/kerkrade_cmp.toml
eco1_config=signoff/kerkrade_cmp_eco1.toml
placed=build/flow/results/asap7/kerkrade_cmp/base/3_3_place_gp.odb
logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"
names=()
pids=()
starts=()

start() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" >"$logs/$name.log" 2>&1 &
  names+=("$name")
  pids+=("$!")
  starts+=("$(date +%s)")
}

passed=0
failed=0

finish() {
  local i
  for i in "${!pids[@]}"; do
    if wait "${pids[$i]}"; then
      passed=$((passed + 1))
      result=passed
    else
      failed=$((failed + 1))
      result=FAILED
    fi
    echo "=== ${names[$i]}: $result after $(($(date +%s) - ${starts[$i]})) s"
    tail -n 40 "$logs/${names[$i]}.log"
  done
  names=()
  pids=()
  starts=()
}

start function signoff run "$config" --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function
start place make ci-place NUM_CORES=8
# revision 1 on the patched copy, which make eco-copy builds in build/eco1/src
start function-eco1 bash -c "make --no-print-directory eco-copy && signoff run $eco1_config --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function_eco1"
finish

start four-state scripts/four_state_check
start four-state-eco1 scripts/four_state_check --rtl-dir build/eco1/src/rtl --work build/ci/four_state_eco1
start proof scripts/resync_mutant_proof
start counter-proof scripts/counter_proof
start bridge-probe scripts/bridge_probe_check --work build/ci/bridge_probe
start bridge-probe-tests tests/bridge_probe_tests.sh
start timing-path-tests tests/timing_path_tests.sh
if [ -f "$placed" ]; then
  start early signoff run "$config" --early "$placed" -j 4 --out build/ci/early
  for check in outline_check slvt_share gray_report eb_read_report; do
    start "$check" scripts/run_check "$check" "$placed"
  done
  # the same checks on bad inputs, in work folders of their own
  start check-tests tests/run_check_tests.sh "$placed"
else
  echo "=== early, own checks and check tests: no placed database at $placed"
  failed=$((failed + 1))
fi
finish

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
