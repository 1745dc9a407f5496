#!/usr/bin/env bash
# Shows each check of make handoff failing on a bad input, and that it fails
# for the expected reason. A case whose check passes, or fails for another
# reason, is a miss. It needs a finished make handoff.
#
# Usage: tests/handoff_tests.sh [HANDOFF_FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "${1:-$root/build/handoff}")
results="$root/build/flow/results/asap7/kerkrade_cmp/base"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work="$root/build/checks/handoff_tests"
rm -rf "$work"
mkdir -p "$work"
for file in kerkrade_cmp.lef kerkrade_cmp_SS.lib kerkrade_cmp_FF.lib kerkrade_cmp_SS_early.lib kerkrade_cmp_FF_early.lib \
  kerkrade_cmp_func_SS.sdc kerkrade_cmp.v \
  work/model/top_SS.v work/ports_func_SS.tsv work/clocks_func_SS.tsv; do
  [ -r "$handoff/$file" ] || { echo "handoff tests: no $handoff/$file, run make handoff first"; exit 1; }
done

misses=0
results_line=()

# expect_failure NAME REASON COMMAND...
expect_failure() {
  local name=$1 reason=$2
  shift 2
  local log="$work/$name.log"
  "$@" >"$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    results_line+=("MISS  $name: the check passed")
    misses=$((misses + 1))
  elif ! grep -q -- "$reason" "$log"; then
    results_line+=("MISS  $name: failed without '$reason', see $log")
    misses=$((misses + 1))
  else
    results_line+=("ok    $name: $(grep -m1 -- "$reason" "$log" | sed 's/^ *//')")
  fi
}

# session NAME SCRIPT [VARIABLE=VALUE...]: as scripts/handoff runs its steps
session() {
  local name=$1 script=$2
  shift 2
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work/orfs" NUM_CORES=1 run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="$name" \
    KCMP_FLOW_DIR="$root/flow" KCMP_ODB="$results/6_final.odb" "$@"
}

# No sign-off parasitics
expect_failure missing_parasitics "handoff: FAIL (missing .*SS.spef" \
  "$root/scripts/handoff" "$results" "$work/no_parasitics" "$work/missing_out"

# A source SDC without sign-off's helper, and a hand-off SDC without the
# driving cell that the model must leave out
sed '/^source \/opt\/signoff\/sdc.tcl$/d' "$root/constraints/kerkrade_cmp_func.sdc" >"$work/no_helper.sdc"
expect_failure sdc_no_helper "does not hold the helper line exactly once" \
  session sdc_no_helper "$root/flow/handoff_sdc.tcl" KCMP_SPEF="$handoff/kerkrade_cmp_SS.spef" KCMP_CORNER=SS \
  KCMP_MODE=func KCMP_SDC_FILE="$work/no_helper.sdc" KCMP_HANDOFF_SDC="$work/no_helper_out.sdc" \
  KCMP_PORT_SLACKS="$work/ports.tsv" KCMP_CLOCK_ARRIVALS="$work/clocks.tsv"
sed '/^set_driving_cell /d' "$handoff/kerkrade_cmp_func_SS.sdc" >"$work/no_driving_cell.sdc"
expect_failure model_no_driving_cell "does not set the driving cell on exactly one line" \
  session model_no_driving_cell "$root/flow/handoff_model.tcl" KCMP_SPEF="$handoff/kerkrade_cmp_SS.spef" KCMP_CORNER=SS \
  KCMP_HANDOFF_SDC="$work/no_driving_cell.sdc" KCMP_MODEL="$work/no_driving_cell.lib" \
  KCMP_MODEL_EARLY="$work/no_driving_cell_early.lib" KCMP_MODEL_WORK="$work/model"

# A hand-off SDC whose core_clk twin is 10 ps late
awk '/^set_clock_latency .*core_clk_at_registers/ { $2 = $2 + 10 } { print }' \
  "$handoff/kerkrade_cmp_func_SS.sdc" >"$work/late_twin.sdc"
expect_failure sdc_late_twin "port paths differ from the source SDC" \
  session sdc_late_twin "$root/flow/handoff_sdc_check.tcl" KCMP_SPEF="$handoff/kerkrade_cmp_SS.spef" KCMP_CORNER=SS \
  KCMP_MODE=func KCMP_HANDOFF_SDC="$work/late_twin.sdc" KCMP_PORT_SLACKS="$handoff/work/ports_func_SS.tsv" \
  KCMP_CLOCK_ARRIVALS="$handoff/work/clocks_func_SS.tsv" KCMP_REPORT="$work/late_twin.txt"

# The fast models checked against the slow corner's full timer, and the late
# model read for hold in place of the early one
expect_failure model_wrong_corner "handoff_model_check SS: FAIL" \
  env KCMP_CORNER=SS KCMP_MODEL="$handoff/kerkrade_cmp_FF.lib" KCMP_MODEL_EARLY="$handoff/kerkrade_cmp_FF_early.lib" \
  KCMP_MODEL_WORK="$handoff/work/model" \
  KCMP_REPORT="$work/model_wrong_corner.txt" sta -no_init -no_splash -exit "$root/scripts/handoff_model_check.tcl"
sed 's/^library (kerkrade_cmp_SS)/library (kerkrade_cmp_SS_late_copy)/' "$handoff/kerkrade_cmp_SS.lib" >"$work/late_as_early.lib"
expect_failure model_late_for_hold "hold .*over 2.0 ps" \
  env KCMP_CORNER=SS KCMP_MODEL="$handoff/kerkrade_cmp_SS.lib" KCMP_MODEL_EARLY="$work/late_as_early.lib" \
  KCMP_MODEL_WORK="$handoff/work/model" \
  KCMP_REPORT="$work/model_late_for_hold.txt" sta -no_init -no_splash -exit "$root/scripts/handoff_model_check.tcl"

# The abstract read with the platform's own technology LEF, whose OVERLAP
# layer is commented out, and an abstract whose M3 obstruction covers the
# notch
expect_failure load_stock_tech_lef "undefined layer (OVERLAP)" \
  session load_stock_tech_lef "$root/flow/handoff_load.tcl" KCMP_ABSTRACT="$handoff/kerkrade_cmp.lef" \
  KCMP_MODELS="$handoff/kerkrade_cmp_SS.lib" KCMP_LOAD_WORK="$work/load" \
  KCMP_LOAD_TECH_LEF="$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef"
awk '/LAYER M3 ;/ { m3 = 1 } m3 && /POLYGON/ { print "      RECT 0 0 314.604 179.28 ;"; m3 = 0; next } { print }' \
  "$handoff/kerkrade_cmp.lef" >"$work/notch_covered.lef"
expect_failure load_notch_covered "obstruction on M3 reaches into the notch" \
  session load_notch_covered "$root/flow/handoff_load.tcl" KCMP_ABSTRACT="$work/notch_covered.lef" \
  KCMP_MODELS="$handoff/kerkrade_cmp_SS.lib" KCMP_LOAD_WORK="$work/load"

# An integration note whose lane 2 table is 10 nm off the layout
sed 's/lane2_data\[0\]`` at x = 159.228 um/lane2_data[0]`` at x = 159.238 um/' "$root/doc/integration.rst" >"$work/integration.rst"
expect_failure lane_table_off "is not the layout's" \
  session lane_table_off "$root/scripts/lane_pins.tcl" KCMP_LANE_PINS="$work/lane_pins.txt" \
  KCMP_LANE_TABLE="$work/lane_pins.rst" KCMP_INTEGRATION_DOC="$work/integration.rst"

# A netlist with one cell that no library has
sed -E '0,/^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) /s//  NOSUCHCELL_ASAP7_75t_SL /' "$handoff/kerkrade_cmp.v" >"$work/unknown_cell.v"
expect_failure netlist_unknown_cell "NOSUCHCELL" \
  session netlist_unknown_cell "$root/flow/handoff_netlist.tcl" KCMP_NETLIST="$work/unknown_cell.v" \
  KCMP_SPEFS="$handoff/kerkrade_cmp_SS.spef"

printf '%s\n' "${results_line[@]}"
if [ $misses -ne 0 ]; then
  echo "handoff tests: FAIL ($misses of ${#results_line[@]} cases missed)"
  exit 1
fi
echo "handoff tests: PASS (${#results_line[@]} cases failed as expected)"
