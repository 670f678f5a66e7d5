#!/usr/bin/env python3
"""Share of SLVT cells in a netlist and a DEF of marb."""

import argparse
import gzip
import re
import sys

# ASAP7 names each cell's threshold in its suffix.
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decap hold no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def netlist_cells(path):
    text = open_text(path).read()
    match = re.search(r"\bmodule\s+marb\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise ValueError("no module marb in %s" % path)
    for statement in match.group(1).split(";"):
        instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if instance and instance.group(1) not in ("input", "output", "wire", "assign"):
            yield instance.group(1)


def def_cells(path):
    inside = False
    for line in open_text(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            component = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if component:
                yield component.group(1)
    if not inside:
        raise ValueError("no COMPONENTS in %s" % path)


def share(label, path, masters, limit):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    other = 0
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        threshold = THRESHOLD.search(master)
        if threshold:
            counts[NAMES[threshold.group(1)]] += 1
        else:
            other += 1
    total = sum(counts.values())
    if total == 0:
        print("check-slvt: no standard cells in %s" % path)
        return None
    percent = 100.0 * counts["SLVT"] / total
    print("check-slvt: %s %s: %d cells, SLVT %d, LVT %d, RVT %d (%d taps, fill and decap cells and %d macros left out)"
          % (label, path, total, counts["SLVT"], counts["LVT"], counts["RVT"], physical, other))
    print("check-slvt: %s SLVT share %.2f%% (limit %.1f%%)" % (label, percent, limit))
    return percent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    args = parser.parse_args()

    shares = []
    try:
        shares.append(share("netlist", args.netlist, netlist_cells(args.netlist), args.limit))
        shares.append(share("DEF", args.def_file, def_cells(args.def_file), args.limit))
    except (OSError, ValueError) as error:
        print("check-slvt: %s" % error)
        print("check-slvt: FAIL")
        return 1

    passed = all(value is not None and value <= args.limit for value in shares)
    print("check-slvt: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
