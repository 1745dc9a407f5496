#!/usr/bin/env bash
# scripts/timing_path.tcl on saved report_checks texts: the good cases must
# parse to the printed slack, and the broken ones must fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases="$root/tests/cases/timing_path"
command -v tclsh >/dev/null || { echo "timing_path_tests: FAIL (no tclsh)"; exit 1; }

parse() {
  tclsh <<EOF
source $root/scripts/timing_path.tcl
set channel [open $1]
set text [read \$channel]
close \$channel
if {![regexp {Startpoint:.*?slack \((?:MET|VIOLATED)\)} \$text chunk]} { fail "no path" }
set path [parse_path \$chunk]
puts "slack [dict get \$path slack] logic [format %.2f [dict get \$path logic]] wire [format %.2f [dict get \$path wire]]"
EOF
}

status=0
while read -r name expected; do
  result=$(parse "$cases/$name.txt")
  if [ "$result" = "$expected" ]; then
    echo "PASS  $name: $result"
  else
    echo "FAIL  $name: got '$result', expected '$expected'"
    status=1
  fi
done <<'LIST'
register_setup slack 61.60 logic 795.66 wire 67.42
port_bound slack -957.05 logic 54.43 wire 2.62
crossing_bound slack 571.93 logic 275.70 wire 32.66
LIST

for name in unknown_line wrong_delay; do
  result=$(parse "$cases/$name.txt")
  if [[ "$result" == *": FAIL ("* ]]; then
    echo "PASS  $name fails: $result"
  else
    echo "FAIL  $name was accepted: $result"
    status=1
  fi
done
echo "timing_path_tests: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
