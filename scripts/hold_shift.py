#!/usr/bin/env python3
"""Hold slack lost between global routing and extraction, by endpoint class.

Reads two dumps of scripts/hold_shift_dump.tcl on the same netlist, the
global-route estimate first and the extracted routed database second, and
prints the shift (extracted minus estimate) per corner and per endpoint class
of flow/route_hold_margin.tcl.
"""
import sys


def load(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("hold", "setup"):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slacks[(fields[0], fields[1], fields[2])] = (float(fields[3]), fields[4])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def endpoint_class(endpoint, startpoint):
    if "/u_macro/" in endpoint:
        return "SRAM input"
    if endpoint.startswith("u_deskew/g_store") and endpoint.endswith("/SI") and "u_skew_store" not in startpoint:
        return "skew-store SI, launched elsewhere"
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_shift.py ESTIMATE_DUMP EXTRACTED_DUMP")
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    print(f"{'corner':6} {'class':34} {'endpoints':>9} {'min':>7} {'0.1%':>7} {'1%':>7} {'median':>7}")
    for corner in ("fast", "slow"):
        shifts = {}
        for key, (slack, startpoint) in estimate.items():
            if key[0] != "hold" or key[1] != corner or key not in extracted:
                continue
            shifts.setdefault(endpoint_class(key[2], startpoint), []).append(extracted[key][0] - slack)
        for name in ("SRAM input", "skew-store SI, launched elsewhere", "other"):
            values = sorted(shifts.get(name, []))
            if not values:
                continue
            count = len(values)
            print(f"{corner:6} {name:34} {count:9d} {values[0]:7.1f} {values[count // 1000]:7.1f} "
                  f"{values[count // 100]:7.1f} {values[count // 2]:7.1f}")


main()
