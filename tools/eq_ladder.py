#!/usr/bin/env python3
"""Rewrites the register rows of gatesyn's ladder.txt, which eqcheck takes
as hints, to the register instances of the netlist under proof."""

import argparse
import csv
import json
import re
import sys

FLOP = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def flops(path):
    with open(path) as handle:
        text = handle.read()
    return {name.lstrip("\\") for cell, name in FLOP.findall(text) if "DFF" in cell or cell.startswith("SDF")}


def spare_flops(bindings_path, record_path):
    """Each new register of a metal-only patch and the spare flop that holds it."""
    with open(bindings_path) as handle:
        bindings = json.load(handle)
    with open(record_path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    spares = {}
    for group in bindings.values():
        for register, names in group["registers"].items():
            held = [row["spare"] for row in rows if row["patch_cell"].lstrip("\\").startswith(names["stored"])]
            if len(held) != 1:
                sys.exit(f"eq_ladder: {register} is held by {len(held)} spare flops in {record_path}")
            spares[register] = held[0]
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ladder")
    parser.add_argument("netlist")
    parser.add_argument("--bindings")
    parser.add_argument("--record")
    args = parser.parse_args()

    present = flops(args.netlist)
    spares = spare_flops(args.bindings, args.record) if args.bindings else {}

    # The same register under another suffix, where another synthesis run
    # picked another flop type for it
    by_source = {}
    for name in present:
        by_source.setdefault(name.split("$_")[0], []).append(name)

    with open(args.ladder) as handle:
        lines = handle.readlines()
    named = {line.split("\t")[2] for line in lines if line.count("\t") >= 4}
    renamed = 0
    missing = []
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5 or fields[1] != "kept" or fields[2] in present:
            continue
        others = [name for name in by_source.get(fields[0], []) if name not in named]
        instance = spares.get(fields[0]) or (others[0] if len(others) == 1 else None)
        if instance is None:
            missing.append(fields[0])
            continue
        fields[2] = instance
        lines[index] = "\t".join(fields) + "\n"
        renamed += 1

    with open(args.ladder, "w") as handle:
        handle.writelines(lines)
    print(f"eq_ladder: {renamed} register rows renamed, {len(missing)} without an instance"
          + (f" ({', '.join(missing[:5])})" if missing else ""))


if __name__ == "__main__":
    main()
