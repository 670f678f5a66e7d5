#!/usr/bin/env python3
"""Write an SDC with the files that it sources from its own folder inlined,
so that the copy stands alone in the hand-off folder.

Usage: flatten_sdc.py IN.sdc OUT.sdc [--drop COMMAND]

A line 'source [file join [file dirname [info script]] NAME]' is replaced by
NAME's lines, read from IN's folder, recursively. With --drop, lines that
start with COMMAND are left out. Sources from other folders stay as they
are. The script fails if a line of the output still names [info script].
"""
import os
import re
import sys

SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+?)\]\s*$")


def lines_of(path, depth=0):
    if depth > 8:
        sys.exit(f"flatten_sdc: sources nest deeper than 8 at {path}")
    folder = os.path.dirname(path)
    out = []
    with open(path) as f:
        for line in f:
            m = SIBLING.match(line)
            if m:
                name = os.path.join(folder, m.group(1))
                out.append(f"# inlined from {os.path.basename(name)}\n")
                out.extend(lines_of(name, depth + 1))
                out.append(f"# end of {os.path.basename(name)}\n")
            else:
                out.append(line)
    return out


def main(argv):
    if len(argv) not in (3, 5) or (len(argv) == 5 and argv[3] != "--drop"):
        sys.exit(__doc__)
    lines = lines_of(argv[1])
    if len(argv) == 5:
        lines = [l for l in lines if not l.lstrip().startswith(argv[4])]
    left = [l for l in lines if "info script" in l]
    if left:
        sys.exit("flatten_sdc: still sources by [info script]: " + left[0].strip())
    with open(argv[2], "w") as f:
        f.writelines(lines)


if __name__ == "__main__":
    main(sys.argv)
