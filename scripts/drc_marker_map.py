#!/usr/bin/env python3
"""Where a detailed-route marker report's markers lie: counts per region of
the floorplan and the densest 10 um tiles. Diagnostic only, no limit."""
import os
import re
import subprocess
import sys
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("usage: drc_marker_map.py ROUTE_DRC_REPORT")

# Regions of the floorplan, in um, from flow/outline.tcl
OUTLINE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "outline.tcl")
query = "source {%s}\nputs \"$arm_height $notch_x $small_y\"\nforeach p {0 1 2 3} {puts [channel_box $p]}\n" % OUTLINE
try:
    lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split("\n")
    ARM_TOP, NOTCH_X, SMALL_SRAM_BOTTOM = (float(v) for v in lines[0].split())
    CHANNELS = [(float(line.split()[0]), float(line.split()[2])) for line in lines[1:5]]
except (OSError, subprocess.CalledProcessError, ValueError, IndexError) as error:
    sys.exit("FAIL: cannot read the floorplan from %s: %s" % (OUTLINE, error))

marker = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
kind_line = re.compile(r"violation type: *(.+)")

regions = Counter()
tiles = Counter()
kinds = Counter()
total = 0
kind = None
with open(sys.argv[1]) as report:
    for line in report:
        found = kind_line.search(line)
        if found:
            kind = found.group(1).strip()
            continue
        found = marker.search(line)
        if not found:
            continue
        x1, y1, x2, y2 = (float(v) for v in found.groups()[:4])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        total += 1
        kinds[(kind, found.group(5))] += 1
        if x >= NOTCH_X - 0.6 and y < ARM_TOP:
            if any(lo - 0.5 <= x <= hi + 0.5 for lo, hi in CHANNELS):
                regions["bank pin channels"] += 1
            else:
                regions["bank row, outside the channels"] += 1
        elif y >= SMALL_SRAM_BOTTOM:
            regions["north strip (small SRAMs)"] += 1
        elif x >= NOTCH_X - 10:
            regions["logic, 10 um west of the bank row"] += 1
        else:
            regions["logic"] += 1
        tiles[(int(x // 10) * 10, int(y // 10) * 10)] += 1

if total == 0:
    sys.exit("FAIL: no markers parsed from %s" % sys.argv[1])
print("markers: %d" % total)
for name, count in regions.most_common():
    print("  %-36s %6d  %5.1f%%" % (name, count, 100.0 * count / total))
print("densest 10 um tiles (x, y of the lower left corner):")
for (x, y), count in tiles.most_common(12):
    print("  %4d %4d  %5d" % (x, y, count))
print("by type and layer:")
for (name, layer), count in kinds.most_common(10):
    print("  %-20s %-4s %6d" % (name, layer, count))
