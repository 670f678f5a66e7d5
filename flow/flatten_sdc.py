#!/usr/bin/env python3
"""Write an SDC with the files that it sources from its own folder inlined,
so that the copy stands alone in the hand-off folder.

Usage: flatten_sdc.py IN.sdc OUT.sdc [--drop COMMAND]... [--reference TIMES]

A line 'source [file join [file dirname [info script]] NAME]' is replaced by
NAME's lines, read from IN's folder, recursively. With --drop, lines that
start with COMMAND are left out. Sources from other folders stay as they
are, unless --reference is given. The script fails if a line of the output
still names [info script].

With --reference, the port budgets' reference points become numbers. TIMES
holds a line '# VIEWS' naming the views measured and one line for each
clock, 'CLOCK PIN EARLY LATE' in ps, written by flow/handoff_reference.tcl.
The source of the sign-off command's procedures is replaced by these
times, each 'set NAME [at_mean_arrival CLOCK]' by 'set NAME {-clock
CLOCK}', and each port delay against NAME gets the clock's late arrival
(-max) or early arrival (-min) added to an input delay or taken off an
output delay, which is how sta counts a -reference_pin. The script then
fails on any source or procedure call that is left.
"""
import os
import re
import sys

SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+?)\]\s*$")
PROCEDURES = re.compile(r"^\s*source\s+(/\S*sdc\.tcl)\s*$")
REFERENCE = re.compile(r"^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)$")
# Which arrival at the reference register each kind of port delay counts from
ARRIVAL = {("input", "max"): ("+", "late"), ("input", "min"): ("+", "early"),
           ("output", "max"): ("-", "late"), ("output", "min"): ("-", "early")}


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


def read_times(path):
    times = {}
    with open(path) as f:
        for line in f:
            if line.startswith("# "):
                times["#"] = line[2:].strip()
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"flatten_sdc: unreadable line in {path}: {line.strip()}")
            clock, pin = fields[0], fields[1]
            times[clock] = (pin, float(fields[2]), float(fields[3]))
    if "#" not in times or len(times) < 2:
        sys.exit(f"flatten_sdc: no views named or no clock in {path}")
    return times


def with_numbers(lines, times):
    views = times.pop("#")
    edges = {}
    out = []
    for line in lines:
        if PROCEDURES.match(line):
            out.append("# Port budgets count from each clock's arrival at the register nearest\n"
                       "# the mean arrival of all its registers. That register was chosen by the\n"
                       "# sign-off command's at_mean_arrival in sta, on the hand-off netlist and\n"
                       f"# SPEF of this corner ({views}, make handoff), and its\n"
                       "# early and late arrival there are written here in ps, so that no\n"
                       "# procedure is needed.\n")
            for clock, (pin, early, late) in times.items():
                out.append(f"# {clock}: {pin}\n")
                out.append(f"set {clock}_early {early:.3f}\n")
                out.append(f"set {clock}_late {late:.3f}\n")
            continue
        m = REFERENCE.match(line)
        if m:
            indent, name, clock = m.groups()
            if clock not in times:
                sys.exit(f"flatten_sdc: no reference time for {clock}")
            edges[name] = clock
            out.append(f"{indent}set {name} {{-clock {clock}}}\n")
            continue
        m = PORT_DELAY.match(line)
        if m and m.group(3) in edges:
            indent, kind, name, side, value, rest = m.groups()
            sign, arrival = ARRIVAL[(kind, side)]
            clock = edges[name]
            out.append(f"{indent}set_{kind}_delay {{*}}${name} -{side} "
                       f"[expr {{{value} {sign} ${clock}_{arrival}}}] {rest}\n")
            continue
        out.append(line)
    left = [l for l in out if not l.lstrip().startswith("#")
            and re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", l)]
    if left:
        sys.exit("flatten_sdc: still needs a source or a procedure: " + left[0].strip())
    return out


def main(argv):
    files = []
    drops = []
    times_file = None
    args = iter(argv[1:])
    for arg in args:
        if arg == "--drop":
            drops.append(next(args, ""))
        elif arg == "--reference":
            times_file = next(args, "")
        else:
            files.append(arg)
    if len(files) != 2 or "" in drops or times_file == "":
        sys.exit(__doc__)
    lines = lines_of(files[0])
    lines = [l for l in lines if not any(l.lstrip().startswith(d) for d in drops)]
    if times_file:
        lines = with_numbers(lines, read_times(times_file))
    left = [l for l in lines if "info script" in l]
    if left:
        sys.exit("flatten_sdc: still sources by [info script]: " + left[0].strip())
    with open(files[1], "w") as f:
        f.writelines(lines)


if __name__ == "__main__":
    main(sys.argv)
