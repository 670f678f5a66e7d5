#!/usr/bin/env python3
"""Writes a faulty copy of a layout DEF of marb for the spare check, which
must fail on it. The first spare NAND2 of the record is taken out, the first
spare flop is moved to a clock leaf behind a clock gate, and the second to
one of the ECO's spare leaves."""

import argparse
import re
import sys


def net_driven_by(text, pattern):
    """The start of the first net entry that holds a connection matching the pattern."""
    nets = text.index("\nNETS ")
    match = re.compile(pattern).search(text, nets)
    if not match:
        return None
    start = text.rindex("\n    - ", nets, match.start()) + 1
    name = text[start:].split(None, 2)[1]
    return start, name


def move_clock(text, flop, target):
    text, count = re.subn(r"\( %s CLK \)" % re.escape(flop), "", text)
    if count != 1:
        raise ValueError(f"{flop} CLK found {count} times")
    found = target(text)
    if found is None:
        raise ValueError(f"no net to move {flop} to")
    start, name = found
    head = f"    - {name}"
    if not text.startswith(head, start):
        raise ValueError(f"net {name} not where expected")
    return text[:start] + head + f" ( {flop} CLK )" + text[start + len(head):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("record")
    parser.add_argument("out")
    args = parser.parse_args()
    names = [line.split()[0] for line in open(args.record) if line.strip()]
    removed = next(name for name in names if "_nand2_" in name)
    flops = [name for name in names if "_sdfh_" in name][:2]
    text = open(args.def_file).read()

    # A spare taken out, with its connections
    text, count = re.subn(r"\n\s*- %s \S+ .*?;[ \t]*(?=\n)" % re.escape(removed), "", text, count=1)
    if count != 1:
        raise ValueError(f"{removed} not among the components")
    text = re.sub(r"\( %s \S+ \)" % re.escape(removed), "", text)
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda m: f"\nCOMPONENTS {int(m.group(1)) - 1} ;", text, count=1)

    # A spare flop on a gated leaf: the output of the first clock gate
    gate = re.search(r"\n\s*- (\S+) ICG\S*_ASAP7_75t_\w+ ", text)
    if not gate:
        raise ValueError("no clock gate among the components")
    text = move_clock(text, flops[0], lambda t: net_driven_by(t, r"\( %s GCLK \)" % re.escape(gate.group(1))))

    # A spare flop on a spare leaf of the ECO
    text = move_clock(text, flops[1], lambda t: net_driven_by(t, r"\( clock_spare_leaf_\d+ Y \)"))

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spares_bad: {removed} removed, {flops[0]} behind clock gate {gate.group(1)}, "
          f"{flops[1]} on an ECO spare leaf")
    return 0


if __name__ == "__main__":
    sys.exit(main())
