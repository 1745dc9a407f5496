#!/usr/bin/env bash
# Landing checks, one step after another, with a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/kerkrade_cmp.toml
placed=build/flow/results/asap7/kerkrade_cmp/base/3_3_place_gp.odb
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED"
  fi
}

step function signoff run "$config" --only lock,design,bench,mutants --out build/ci/function
step place make ci-place
if [ -f "$placed" ]; then
  step early signoff run "$config" --early "$placed" --out build/ci/early
else
  echo "=== early: no placed database at $placed"
  failed=$((failed + 1))
fi
step four-state scripts/four_state_check
if [ -f "$placed" ]; then
  for check in outline_check slvt_share gray_report eb_read_report; do
    step "$check" scripts/run_check "$check" "$placed"
  done
  step check-tests tests/run_check_tests.sh "$placed"
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
