#!/usr/bin/env python3
"""Copies a SPEF without the nets listed in a file, one name a line, and
optionally puts those nets back from a second SPEF of estimates.

The ECO stage reads the start database's extraction for every net that the
edits left alone and the estimate for the rest. OpenSTA's read_spef drops
the parasitics of every net that the file lacks, so both go in one file.
A listed net that neither SPEF has is no error (a net without wires).

Usage: eco1_spef_filter.py START.spef NETS.txt OUT.spef [ESTIMATE.spef]
"""
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def magnitude(unit):
    """'1 PF' as 1e-12."""
    prefixes = {"F": 1e-15, "P": 1e-12, "N": 1e-9, "U": 1e-6, "M": 1e-3, "K": 1e3}
    if unit is None:
        raise ValueError("a unit is missing")
    number, name = unit.split()
    name = name.upper()
    base = 1.0
    for symbol in ("FARAD", "OHM", "SEC", "F", "S"):
        if name == symbol:
            return float(number)
    if name in ("FF", "PF", "NF", "UF", "MF"):
        return float(number) * prefixes[name[0]]
    if name in ("KOHM", "MOHM"):
        return float(number) * (1e3 if name[0] == "K" else 1e6)
    if name in ("PS", "NS", "US", "MS"):
        return float(number) * prefixes[name[0]] * base
    raise ValueError(f"unknown unit {unit}")


def plain(name):
    return name.replace("\\", "")


def header_and_map(lines):
    units = {}
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*D_NET"):
            break
        for unit in UNITS:
            if line.startswith(unit + " "):
                units[unit] = line.split(None, 1)[1].strip()
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
            elif line.strip():
                in_map = False
    return units, names


def sections(lines):
    """(name, lines) of each D_NET section."""
    current = None
    for line in lines:
        if line.startswith("*D_NET"):
            words = line.split()
            if len(words) < 3:
                raise ValueError(f"unreadable line: {line.strip()}")
            current = [words[1], [line]]
        elif current is not None:
            current[1].append(line)
            if line.startswith("*END"):
                yield current
                current = None


def main():
    if len(sys.argv) not in (4, 5):
        print("eco1_spef_filter: FAIL (usage: eco1_spef_filter.py START.spef NETS.txt OUT.spef [ESTIMATE.spef])")
        return 1
    source, net_file, target = sys.argv[1:4]
    estimate = sys.argv[4] if len(sys.argv) == 5 else None
    drop = {plain(line.strip()) for line in open(net_file) if line.strip()}
    lines = open(source).readlines()
    units, names = header_and_map(lines)
    kept = dropped = added = 0
    with open(target, "w") as out:
        for line in lines:
            if line.startswith("*D_NET"):
                break
            out.write(line)
        try:
            for name, body in sections(lines):
                if plain(names.get(name, name)) in drop:
                    dropped += 1
                    continue
                kept += 1
                out.writelines(body)
            if estimate:
                estimate_lines = open(estimate).readlines()
                estimate_units, estimate_names = header_and_map(estimate_lines)
                scale = {}
                for unit in UNITS:
                    if estimate_units.get(unit) == units.get(unit):
                        continue
                    if unit == "*T_UNIT":
                        continue
                    if unit not in ("*C_UNIT", "*R_UNIT"):
                        print(f"eco1_spef_filter: FAIL ({unit} of {estimate} is {estimate_units.get(unit)}, "
                              f"of {source} {units.get(unit)})")
                        return 1
                    scale[unit] = magnitude(estimate_units.get(unit)) / magnitude(units.get(unit))
                capacitance = scale.get("*C_UNIT", 1.0)
                resistance = scale.get("*R_UNIT", 1.0)
                token = re.compile(r"\*\d+")
                for name, body in sections(estimate_lines):
                    if plain(estimate_names.get(name, name)) not in drop:
                        continue
                    added += 1
                    part = None
                    for line in body:
                        words = line.split()
                        if line.startswith("*D_NET"):
                            words[-1] = f"{float(words[-1]) * capacitance:.6g}"
                        elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                            part = words[0]
                        elif words and part in ("*CAP", "*RES"):
                            factor = capacitance if part == "*CAP" else resistance
                            words[-1] = f"{float(words[-1]) * factor:.6g}"
                        elif words and part == "*CONN" and "*S" in words:
                            raise ValueError(f"a slew in {estimate}, whose time unit is not converted")
                        elif words and part == "*CONN" and "*L" in words:
                            index = words.index("*L") + 1
                            words[index] = f"{float(words[index]) * capacitance:.6g}"
                        text = " ".join(words) + "\n"
                        out.write(token.sub(lambda match: estimate_names.get(match.group(0), match.group(0)), text))
        except ValueError as error:
            print(f"eco1_spef_filter: FAIL ({error})")
            return 1
    if kept == 0:
        print(f"eco1_spef_filter: FAIL (no nets in {source})")
        return 1
    print(f"eco1_spef_filter: {dropped} of {kept + dropped} extracted nets left out of {target}"
          + (f", {added} estimated nets put in" if estimate else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
