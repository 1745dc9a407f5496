#!/usr/bin/env python3
"""Standard-cell area of the synthesized netlist once every DFFHQN is an SDFH
(of drive 2 at least, as flow/scan_swap.tcl maps them).

Reads the design-wide cell counts of a Yosys 'stat' report and takes each
cell's area from the ASAP7 slow-corner Liberty files. Prints the area in um2.
"""
import glob
import gzip
import os
import re
import sys

stat = open(sys.argv[1]).read().splitlines()
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

areas = {}
for path in glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")):
    cell = None
    opener = gzip.open if path.endswith(".gz") else open
    for line in opener(path, "rt"):
        match = re.match(r"\s*cell\s*\(\"?([^\")]+)\"?\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)\s*;?\s*$", line)
        if match and cell:
            areas[cell] = float(match.group(1))
            cell = None

start = max(i for i, line in enumerate(stat) if line.strip().endswith("cells") and re.match(r"^\s+\d+\s+\S+\s+cells$", line))
total = 0.0
scan_delta = 0.0
flops = 0
for line in stat[start + 1:]:
    match = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", line)
    if not match:
        break
    count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
    if "_ASAP7_75t_" not in cell:
        continue
    if cell not in areas:
        sys.exit(f"no Liberty area for {cell}")
    total += count * areas[cell]
    flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if flop:
        scan_cell = f"SDFHx{max(int(flop.group(1)), 2)}_ASAP7_75t_{flop.group(2)}"
        if cell not in areas or scan_cell not in areas:
            sys.exit(f"no Liberty area for {cell} or {scan_cell}")
        scan_delta += count * (areas[scan_cell] - areas[cell])
        flops += count
if total == 0.0:
    sys.exit("no standard cells found in " + sys.argv[1])
print(f"synthesized standard cells {total:.1f} um2, {flops} flops to scan add {scan_delta:.1f} um2")
print(f"cell_area {total + scan_delta:.1f}")
