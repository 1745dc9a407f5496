#!/usr/bin/env bash
# Tests of flow/eco1_patch.py on the small netlists in tests/cases/eco1_patch:
# one changed endpoint, one restructured but equal, a repair buffer in the
# database, an input buffer that only the changed cone read, and a database
# that lacks a release register, which must fail.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/eco1_patch
work=${1:-$root/build/tests/eco1_patch}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
lef=$flow_home/platforms/asap7/lef
lib=$flow_home/platforms/asap7/lib/NLDM
lefs=("$lef/asap7sc7p5t_28_R_1x_220121a.lef")
liberty=("$lib"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_SS_*.lib.gz)
status=0

patch_case() {
  local name=$1 database=$2
  "$python" "$root/flow/eco1_patch.py" --old "$cases/release.v" --new "$cases/patched.v" \
    --database "$cases/$database" --lef "${lefs[@]}" --liberty "${liberty[@]}" \
    --work "$work/$name/prove" --patch "$work/$name/patch.txt" --summary "$work/$name/summary.json" \
    > "$work/$name.log" 2>&1
}

# Good case
mkdir -p "$work/good"
if patch_case good database.v; then
  if "$python" - "$work/good/summary.json" <<'PY'
import json, sys
summary = json.load(open(sys.argv[1]))
expected = {
    "changed_endpoints": ["u_unit/r1 D"],
    "registers_added": [],
    "cells_removed": ["u_unit/_0_", "u_unit/place1"],
}
wrong = [key for key, value in expected.items() if summary[key] != value]
if len(summary["cells_added"]) != 1:
    wrong.append("cells_added")
if wrong:
    print("unexpected " + ", ".join(f"{key}={summary[key]}" for key in wrong))
    sys.exit(1)
PY
  then
    echo "good: PASS (one changed endpoint, one cone proved equal, one gate added, two removed)"
  else
    echo "good: FAIL (summary)"
    status=1
  fi
else
  echo "good: FAIL ($(tail -1 "$work/good.log"))"
  status=1
fi

# Input buffer case: the new gate reads the buffer of input a, which the
# dead sweep must keep
mkdir -p "$work/input_buffer"
if patch_case input_buffer database_input_buffer.v; then
  if "$python" - "$work/input_buffer/summary.json" "$work/input_buffer/patch.txt" <<'PY'
import json, sys
summary = json.load(open(sys.argv[1]))
patch = open(sys.argv[2]).read().splitlines()
wrong = []
if summary["cells_removed"] != ["u_unit/_0_"]:
    wrong.append(f"cells_removed={summary['cells_removed']}")
if not any(line.startswith("pin ") and line.endswith(" db input1 Y") for line in patch):
    wrong.append("no new pin reads input1")
if any(" db port a" in line for line in patch):
    wrong.append("a new pin reads port a past its buffer")
if wrong:
    print("unexpected " + ", ".join(wrong))
    sys.exit(1)
PY
  then
    echo "input_buffer: PASS (the buffer of input a kept and read by the new gate)"
  else
    echo "input_buffer: FAIL (summary or edit list)"
    status=1
  fi
else
  echo "input_buffer: FAIL ($(tail -1 "$work/input_buffer.log"))"
  status=1
fi

# Broken case: the database lacks a release register
mkdir -p "$work/missing_register"
if patch_case missing_register database_missing_register.v; then
  echo "missing_register: FAIL (accepted)"
  status=1
elif grep -q "release registers are not in the database" "$work/missing_register.log"; then
  echo "missing_register: PASS (refused: $(tail -1 "$work/missing_register.log"))"
else
  echo "missing_register: FAIL (refused for another reason: $(tail -1 "$work/missing_register.log"))"
  status=1
fi
exit $status
