#!/usr/bin/env python3
"""Cell count per module instance from the hierarchy table of a Yosys 'stat' report."""
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
try:
    start = lines.index("=== design hierarchy ===")
except ValueError:
    sys.exit("no design hierarchy table in " + sys.argv[1])

rows = []
for line in lines[start + 1:]:
    match = re.match(r"^(\s+)(\d+)\s+(\S+)\s+(\S+)$", line)
    if match:
        indent, count, area, name = match.groups()
        rows.append((len(indent), int(count), float(area), name))
    elif rows and not line.strip():
        break
if not rows:
    sys.exit("empty design hierarchy table in " + sys.argv[1])

print("Cells and area include submodules; SRAM area is the macro's.")
print(f"{'instance':48s} {'module':24s} {'cells':>8s} {'area_um2':>10s}")
for indent, count, area, name in rows:
    module, _, path = name.partition("$")
    instance = path.partition(".")[2].replace(".", "/") if path else "(top)"
    print(f"{instance:48s} {module:24s} {count:8d} {area:10.1f}")

cells = {}
for line in lines[lines.index("=== design hierarchy ===") :]:
    match = re.match(r"^\s+(\d+)\s+\S+\s+(\w+_ASAP7_75t_(L|R|SL|SRAM))$", line)
    if match:
        cells[match.group(3)] = cells.get(match.group(3), 0) + int(match.group(1))
total = sum(cells.values())
if total:
    print()
    print("Vt mix: " + ", ".join(f"{vt} {n} ({100.0 * n / total:.1f}%)" for vt, n in sorted(cells.items())))
