#!/usr/bin/env bash
# Shows each of the project's own checks failing on a bad input, and that it
# fails for the expected reason. A case whose check passes, or fails for
# another reason, is a miss.
#
# Usage: tests/run_check_tests.sh [PLACED_DATABASE]
# The cases run side by side, CHECK_TEST_JOBS (4) at a time, each with a
# work folder of its own.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/checks/tests"
source_database=${1:-$root/build/flow/results/asap7/kerkrade_cmp/base/3_place.odb}
rm -rf "$work"
mkdir -p "$work"

# The flow may rewrite its database during the run, so the cases use a copy
database="$work/3_place.odb"
cp "$source_database" "$database" || { echo "check tests: no database $source_database"; exit 1; }

jobs=${CHECK_TEST_JOBS:-4}
misses=0
results=()
cases=()

# judge NAME REASON STATUS: the verdict of one case, into NAME.result
judge() {
  local name=$1 reason=$2 status=$3
  local log="$work/$name.log"
  if [ "$status" -eq 0 ]; then
    echo "MISS  $name: the check passed"
  elif ! grep -q -- "$reason" "$log"; then
    echo "MISS  $name: failed without '$reason', see $log"
  else
    echo "ok    $name: $(grep -m1 -- "$reason" "$log" | sed 's/^ *//')"
  fi >"$work/$name.result"
}

# expect_failure NAME REASON COMMAND...: starts one case in the background
expect_failure() {
  local name=$1 reason=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
  cases+=("$name")
  (
    KCMP_CHECK_WORK="$work/$name.work" "$@" >"$work/$name.log" 2>&1
    judge "$name" "$reason" $?
  ) &
}

# Four-state check: the RTL with the reset of trig_position_q removed
bad_rtl="$work/rtl_no_position_reset"
mkdir -p "$bad_rtl"
cp "$root"/rtl/*.sv "$bad_rtl"/
sed -i "/trig_position_q  *<= '0;/d" "$bad_rtl/cmp_trigger.sv"
if cmp -s "$root/rtl/cmp_trigger.sv" "$bad_rtl/cmp_trigger.sv"; then
  results+=("MISS  four_state_no_reset: the reset line of trig_position_q was not found")
else
  expect_failure four_state_no_reset "X or Z output" \
    "$root/scripts/four_state_check" --rtl-dir "$bad_rtl" --work "$work/four_state"
fi

# Gray pointer buses: a pattern that takes both synchronizer stages, and a
# spread limit below the measured spread
expect_failure gray_wrong_pattern "synchronizer bits, expected 5" \
  env KCMP_GRAY_SYNC_PATTERN='u_lane_buffer%d/u_%s_gray_sync/*/D' "$root/scripts/run_check" gray_report "$database"
expect_failure gray_tight_spread "spread .* over 1 ps" \
  env KCMP_GRAY_SPREAD_LIMIT=1 "$root/scripts/run_check" gray_report "$database"

# Elastic-buffer read paths: a limit below the measured delay, and a
# register name that does not exist
expect_failure eb_read_tight_limit "over 100 ps" \
  env KCMP_EB_READ_LIMIT=100 "$root/scripts/run_check" eb_read_report "$database"
expect_failure eb_read_wrong_pattern "0 read register bits" \
  env KCMP_EB_READ_PATTERN='u_lane_buffer%d/read_data_q*/D' "$root/scripts/run_check" eb_read_report "$database"

# SLVT share: a limit below the measured share
expect_failure slvt_tight_limit "slvt_share: FAIL" \
  env KCMP_SLVT_LIMIT=10 "$root/scripts/run_check" slvt_share "$database"

# Clock trees: the placed database has none yet
expect_failure clock_no_tree "no clock tree" \
  "$root/scripts/run_check" clock_report "$database"

# Outline: no synthesis report, and a lower utilization limit
expect_failure outline_no_synthesis_report "KCMP_SYNTH_STAT is not set or not readable" \
  env KCMP_SYNTH_STAT="$work/missing_synth_stat.txt" "$root/scripts/run_check" outline_check "$database"
expect_failure outline_tight_limit "over 52.0%" \
  env KCMP_UTILIZATION_LIMIT=52 "$root/scripts/run_check" outline_check "$database"

# Placement check: reference bank 0 turned to R0, its pins away from its channel
turned="$work/bank_turned.odb"
printf '%s\n' "read_db $database" \
  "set bank [[ord::get_db_block] findInst u_ref_stream/u_bank0/u_macro]" \
  "\$bank setPlacementStatus PLACED" "\$bank setOrient R0" "\$bank setPlacementStatus FIRM" \
  "write_db $turned" >"$work/bank_turned.tcl"
openroad -exit -no_init -threads 1 "$work/bank_turned.tcl" >"$work/bank_turned.log" 2>&1
expect_failure place_bank_turned "bank 0 is R0, not MY" \
  make -C "$root" --no-print-directory place-check CHECK_ODB="$turned"

# Timing setup: a missing constraint file and a missing database
expect_failure timing_missing_sdc "cannot read" \
  env KCMP_SDC_FILE="$work/missing.sdc" "$root/scripts/run_check" eb_read_report "$database"
expect_failure missing_database "no database" \
  "$root/scripts/run_check" slvt_share "$work/missing.odb"

wait
for name in "${cases[@]}"; do
  if [ -r "$work/$name.result" ]; then
    results+=("$(cat "$work/$name.result")")
  else
    results+=("MISS  $name: no verdict, see $work/$name.log")
  fi
done
for result in "${results[@]}"; do
  [[ $result == MISS* ]] && misses=$((misses + 1))
done
printf '%s\n' "${results[@]}"
if [ $misses -ne 0 ]; then
  echo "check tests: FAIL ($misses of ${#results[@]} cases missed)"
  exit 1
fi
echo "check tests: PASS (${#results[@]} cases failed as expected)"
