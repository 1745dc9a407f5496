#!/usr/bin/env bash
# Shows scripts/bridge_probe_check failing on revision 1's bridge and slave
# from before the R11 repair, for the two faults it must catch: the held
# write data cleared by hresetn before the core captured it, and the response
# changed by the core reset before the slave took it. A pass, or a failure
# without both, is a miss. It needs make eco-copy.
#
# Usage: tests/bridge_probe_tests.sh
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/checks/bridge_probe_tests"
rm -rf "$work"
mkdir -p "$work"
[ -d "$root/build/eco1/src/rtl" ] || { echo "bridge probe tests: no build/eco1/src, run make eco-copy first"; exit 1; }

cp -r "$root/build/eco1/src" "$work/src"
patch -s -p1 -F0 -d "$work/src" < "$root/tests/cases/bridge_reset/pre_repair.patch" \
  || { echo "bridge probe tests: tests/cases/bridge_reset/pre_repair.patch does not apply"; exit 1; }

"$root/scripts/bridge_probe_check" --src "$work/src" --work "$work/check" > "$work/check.log" 2>&1
status=$?
tail -n 3 "$work/check.log"
misses=0
if [ $status -eq 0 ]; then
  echo "miss: the check passed on the pre-repair bridge"
  misses=1
fi
grep -q '^bridge_probe_check: FAIL ([0-9]* failed checks' "$work/check.log" \
  || { echo "miss: the check did not fail on failed bench checks"; misses=1; }
grep -q 'held request changed at an hclk edge before the core half captured it' "$work/check/run.log" \
  || { echo "miss: no failure on the held write data"; misses=1; }
grep -q 'response changed at a core_clk edge before the slave took it' "$work/check/run.log" \
  || { echo "miss: no failure on the response"; misses=1; }
if [ $misses -eq 0 ]; then
  echo "bridge probe tests: PASS (the check fails on the pre-repair bridge, on both faults)"
else
  echo "bridge probe tests: FAIL"
fi
exit $misses
