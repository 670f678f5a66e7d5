#!/usr/bin/env python3
"""Copies a flat netlist for eqcheck with the named output ports made wires,
as the reference leaves out the scan outputs that layout rewires."""

import re
import sys


def strip(text, ports):
    head, _, body = text.partition(";")
    for port in ports:
        head = re.sub(r",\s*\\?%s\b(?!\[)" % re.escape(port), "", head)
        head = re.sub(r"\(\s*\\?%s\b(?!\[)\s*,\s*" % re.escape(port), "(", head)
        body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
    return head + ";" + body


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
