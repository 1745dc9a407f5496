#!/usr/bin/env python3
"""Copies a SPEF without the nets listed in a file, one name a line.

The ECO stage reads the start database's extraction over its estimates, so
that only the nets that the edits touched keep estimated parasitics. A net of
the list that the SPEF lacks is no error (new nets are in no extraction).

Usage: eco1_spef_filter.py IN.spef NETS.txt OUT.spef
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print("eco1_spef_filter: FAIL (usage: eco1_spef_filter.py IN.spef NETS.txt OUT.spef)")
        return 1
    source, net_file, target = sys.argv[1:]
    drop = {plain(line.strip()) for line in open(net_file) if line.strip()}
    mapped = {}
    in_map = False
    kept = dropped = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    if plain(match.group(2)) in drop:
                        mapped[match.group(1)] = True
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    print(f"eco1_spef_filter: FAIL (unreadable line in {source}: {line.strip()})")
                    return 1
                name = words[1]
                skipping = name in mapped or plain(name) in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if kept == 0:
        print(f"eco1_spef_filter: FAIL (no nets in {source})")
        return 1
    print(f"eco1_spef_filter: {dropped} of {kept + dropped} nets left out of {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
