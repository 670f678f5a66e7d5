#!/usr/bin/env python3
"""Buffers, inverters and delay cells that drive no load in a DEF of marb."""

import argparse
import gzip
import re
import sys

# Single-output cells whose output is Y in ASAP7
DRIVERS = re.compile(r"^(BUF|INV|HB|CKINV)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def statements(path, section):
    """The statements of one section, each joined from its lines up to the
    semicolon. Raises ValueError where the section is missing or a statement
    does not start as DEF says."""
    inside = False
    found = False
    declared = None
    count = 0
    text = []
    for line in open_text(path):
        stripped = line.strip()
        if not inside:
            header = re.match(r"^%s\s+(\d+)\s*;" % section, stripped)
            if header:
                inside = True
                found = True
                declared = int(header.group(1))
            continue
        if stripped.startswith("END %s" % section):
            break
        text.append(stripped)
        if stripped.endswith(";"):
            statement = " ".join(text)
            text = []
            if not statement.startswith("- "):
                raise ValueError("%s: unparsed line in %s: %s" % (path, section, statement[:80]))
            count += 1
            yield statement
    if not found:
        raise ValueError("%s: no %s section" % (path, section))
    if text:
        raise ValueError("%s: %s ends inside a statement" % (path, section))
    if count != declared:
        raise ValueError("%s: %s declares %d entries and holds %d" % (path, section, declared, count))


def unloaded(path):
    masters = {}
    for statement in statements(path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3:
            raise ValueError("%s: unparsed component: %s" % (path, statement[:80]))
        masters[fields[1]] = fields[2]
    # A free spare drives nothing until a metal-only change uses it.
    drivers = {name for name, master in masters.items()
               if DRIVERS.match(master) and not name.startswith("spare_")}

    # Connections stand ahead of the first '+' of a net
    loads = {}
    for statement in statements(path, "NETS"):
        head = statement[2:].split(" + ")[0]
        name = head.split()[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        outputs = [(cell, pin) for cell, pin in pins if cell in drivers and pin == "Y"]
        for cell, pin in outputs:
            loads[cell] = (name, len(pins) - 1)

    result = []
    for cell in sorted(drivers):
        if cell not in loads:
            result.append((cell, masters[cell], "output unconnected"))
        elif loads[cell][1] == 0:
            result.append((cell, masters[cell], "net %s has no load" % loads[cell][0]))
    return len(drivers), result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF files, each judged on its own")
    args = parser.parse_args()
    status = 0
    for path in args.defs:
        try:
            total, bad = unloaded(path)
        except (OSError, ValueError) as error:
            print("FAIL unloaded buffers: %s" % error)
            status = 1
            continue
        if total == 0:
            print("FAIL unloaded buffers, %s: no buffer or inverter found" % path)
            status = 1
        elif bad:
            print("FAIL unloaded buffers, %s: %d of %d buffers and inverters drive no load" % (path, len(bad), total))
            for cell, master, why in bad:
                print("  %s (%s): %s" % (cell, master, why))
            status = 1
        else:
            print("PASS unloaded buffers, %s: each of %d buffers and inverters drives a load" % (path, total))
    return status


if __name__ == "__main__":
    sys.exit(main())
