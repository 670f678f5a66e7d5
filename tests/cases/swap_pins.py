#!/usr/bin/env python3
"""Writes a copy of a flat netlist in which two pins trade their nets, as a
faulty ECO that the equivalence proof must fail. The pins may be on one
instance or on two."""

import argparse
import re
import sys


def instance_span(text, name):
    pattern = re.compile(r"^\s*\w+\s+\\?%s\s*\(.*?\);" % re.escape(name), re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ValueError(f"instance {name} found {len(found)} times")
    return found[0].span()


def pin_net(text, span, pin):
    found = list(re.finditer(r"\.%s\(([^()]*)\)" % re.escape(pin), text[span[0]:span[1]]))
    if len(found) != 1:
        raise ValueError(f"pin {pin} found {len(found)} times")
    start, end = found[0].span(1)
    return span[0] + start, span[0] + end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("first", help="instance")
    parser.add_argument("first_pin")
    parser.add_argument("second", help="instance")
    parser.add_argument("second_pin")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    try:
        first = pin_net(text, instance_span(text, args.first), args.first_pin)
        second = pin_net(text, instance_span(text, args.second), args.second_pin)
    except ValueError as error:
        sys.exit(f"swap_pins: {error}")

    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    if first_net.strip() == second_net.strip():
        sys.exit(f"swap_pins: both pins are on {first_net.strip()}")

    # the later span first, so that the earlier offsets still hold
    for span, net in sorted([(first, second_net), (second, first_net)], reverse=True):
        text = text[:span[0]] + net + text[span[1]:]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"swap_pins: {args.first} {args.first_pin} takes {second_net.strip()}, "
          f"{args.second} {args.second_pin} takes {first_net.strip()}")


if __name__ == "__main__":
    main()
