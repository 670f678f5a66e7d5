#!/usr/bin/env python3
"""Scan chains of the marb netlist: trace, shift result and a broken copy."""

import argparse
import json
import re
import sys

CORE_CHAINS = 16
RING_CHAIN = 16
CLOCK_OF_CHAIN = {chain: "clk" for chain in range(CORE_CHAINS)}
CLOCK_OF_CHAIN[RING_CHAIN] = "ring_clk"


# Cell library
def read_cells(paths):
    """Output pins, inputs and the kind of each cell in the simulation models."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            outputs = set()
            inputs = set()
            for direction, names in re.findall(
                    r"\b(input|output)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]",
                    body):
                for pin in re.findall(r"\w+", names):
                    if pin in ("input", "output", "wire", "reg", "logic"):
                        continue
                    (outputs if direction == "output" else inputs).add(pin)
            kind = "other"
            if "SI" in inputs and "SE" in inputs:
                kind = "scan_flop"
            elif len(inputs) == 1 and len(outputs) == 1:
                source = next(iter(inputs))
                output = next(iter(outputs))
                if re.search(r"assign\s+%s\s*=\s*%s\s*;" % (output, source), body):
                    kind = "buffer"
                elif re.search(r"assign\s+%s\s*=\s*~\s*\(?\s*%s\s*\)?\s*;" % (output, source), body):
                    kind = "inverter"
            elif "CLK" in inputs and "GCLK" in outputs:
                kind = "clock_gate"
            cells[name] = {"outputs": outputs, "inputs": inputs, "kind": kind}
    return cells


# Netlist
class Netlist:
    def __init__(self, path, module="marb"):
        self.instances = {}
        self.driver = {}
        self.alias = {}
        self.ports = {}
        text = open(path).read()
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % module, text, re.S)
        if not match:
            raise ValueError("no module %s in %s" % (module, path))
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|wire|assign)\b\s*(.*)", statement, re.S)
            if head:
                self._declaration(head.group(1), head.group(2))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                cell, name, pins = instance.groups()
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                    connections[pin] = net.strip()
                self.instances[name] = {"cell": cell, "pins": connections}

    def _declaration(self, kind, rest):
        if kind == "assign":
            left, right = (side.strip() for side in rest.split("=", 1))
            self.alias[left] = right
        elif kind in ("input", "output"):
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in re.split(r"[\s,]+", names.strip()):
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = kind
            else:
                for name in re.split(r"[\s,]+", rest.strip()):
                    self.ports[name] = kind

    def index(self, cells):
        unknown = set()
        for name, instance in self.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                # Fill, decap and tap cells have no pins in the netlist.
                if instance["pins"]:
                    unknown.add(instance["cell"])
                continue
            for pin, net in instance["pins"].items():
                if pin in cell["outputs"] and net:
                    self.driver[net] = (name, pin)
        return unknown

    def source(self, net, cells, seen_inversion=0):
        """Follow a net back through buffers, inverters and assigns."""
        inversion = seen_inversion
        path = []
        while True:
            if net in self.alias:
                net = self.alias[net]
                continue
            if net not in self.driver:
                return net, None, inversion, path
            name, pin = self.driver[net]
            cell = cells[self.instances[name]["cell"]]
            if cell["kind"] in ("buffer", "inverter"):
                if cell["kind"] == "inverter":
                    inversion ^= 1
                path.append(name)
                if len(path) > len(self.instances):
                    raise ValueError("a loop of buffers at %s" % name)
                net = self.instances[name]["pins"].get(next(iter(cell["inputs"])), "")
                continue
            return net, (name, pin), inversion, path


def clock_port(netlist, cells, net, cache):
    start = net
    visited = []
    while True:
        if net in cache:
            result = cache[net]
            break
        visited.append(net)
        origin, driver, _, _ = netlist.source(net, cells)
        if driver is None:
            result = origin if netlist.ports.get(origin) == "input" else None
            break
        name, _ = driver
        cell = cells[netlist.instances[name]["cell"]]
        if cell["kind"] != "clock_gate":
            result = None
            break
        net = netlist.instances[name]["pins"]["CLK"]
    for seen in visited + [start]:
        cache[seen] = result
    return result


def expected_lengths(count_by_clock):
    """The stitch cuts the clk flops into sixteen chains of equal length in
    chain order, and puts every ring_clk flop into the last chain."""
    core = count_by_clock.get("clk", 0)
    lengths = {}
    for chain in range(CORE_CHAINS):
        lengths[chain] = (chain + 1) * core // CORE_CHAINS - chain * core // CORE_CHAINS
    lengths[RING_CHAIN] = count_by_clock.get("ring_clk", 0)
    return lengths


# Trace
def trace(args):
    cells = read_cells(args.models)
    netlist = Netlist(args.netlist)
    unknown = netlist.index(cells)
    faults = []
    if unknown:
        faults.append("cells without a model: %s" % ", ".join(sorted(unknown)))

    scan_flops = [name for name, instance in netlist.instances.items()
                  if cells.get(instance["cell"], {}).get("kind") == "scan_flop"]
    cache = {}
    clock_of = {}
    for name in scan_flops:
        clock_of[name] = clock_port(netlist, cells, netlist.instances[name]["pins"].get("CLK", ""), cache)
    count_by_clock = {}
    for name, clock in clock_of.items():
        count_by_clock[clock] = count_by_clock.get(clock, 0) + 1
    for clock in count_by_clock:
        if clock not in ("clk", "ring_clk"):
            faults.append("%d scan flops clocked from %s" % (count_by_clock[clock], clock))
    lengths = expected_lengths(count_by_clock)

    chains = []
    member = {}
    for chain in range(CORE_CHAINS + 1):
        port_out = "scan_out[%d]" % chain
        port_in = "scan_in[%d]" % chain
        flops = []
        inversion = 0
        broken = None
        net = port_out
        while True:
            origin, driver, inversion, _ = netlist.source(net, cells, inversion)
            if driver is None:
                if origin != port_in:
                    broken = "reaches %s instead of %s" % (origin or "an unconnected pin", port_in)
                break
            name, pin = driver
            instance = netlist.instances[name]
            if cells[instance["cell"]]["kind"] != "scan_flop":
                broken = "driven by %s (%s) after %d flops" % (name, instance["cell"], len(flops))
                break
            if name in member or name in flops:
                broken = "loops or merges at %s" % name
                break
            if pin == "QN":
                inversion ^= 1
            flops.append(name)
            net = instance["pins"].get("SI", "")
        flops.reverse()
        for name in flops:
            member[name] = chain
        wrong_clock = [name for name in flops if clock_of.get(name) != CLOCK_OF_CHAIN[chain]]
        entry = {
            "chain": chain,
            "clock": CLOCK_OF_CHAIN[chain],
            "expected_length": lengths[chain],
            "traced_length": len(flops),
            "invert": inversion,
            "broken": broken,
            "wrong_clock": wrong_clock[:5],
            "flops": flops,
        }
        if broken:
            faults.append("chain %d: %s" % (chain, broken))
            # Without a full path the polarity is that of the flops alone.
            entry["invert"] = lengths[chain] % 2
        elif len(flops) != lengths[chain]:
            faults.append("chain %d: %d flops, %d expected" % (chain, len(flops), lengths[chain]))
        if wrong_clock:
            faults.append("chain %d: %d flops not on %s" % (chain, len(wrong_clock), CLOCK_OF_CHAIN[chain]))
        chains.append(entry)

    outside = [name for name in scan_flops if name not in member]
    if outside:
        faults.append("%d scan flops in no chain, such as %s" % (len(outside), outside[0]))

    summary = {
        "netlist": args.netlist,
        "scan_flops": len(scan_flops),
        "by_clock": count_by_clock,
        "faults": faults,
        "chains": chains,
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write("// Generated by flow/checks/scan_chains.py from %s\n" % args.netlist)
        for entry in chains:
            handle.write("+chain_length_%d=%d +chain_invert_%d=%d\n"
                         % (entry["chain"], entry["expected_length"], entry["chain"], entry["invert"]))
    with open(args.list, "w") as handle:
        handle.write("# Generated by flow/checks/scan_chains.py: flops from scan_in to scan_out\n")
        for entry in chains:
            handle.write("chain %d %s %d\n" % (entry["chain"], entry["clock"], entry["traced_length"]))
            for name in entry["flops"]:
                handle.write("  %s\n" % name)

    print("scan flops: %d on clk, %d on ring_clk"
          % (count_by_clock.get("clk", 0), count_by_clock.get("ring_clk", 0)))
    for fault in faults:
        print("scan fault: %s" % fault)
    return 0


# Verdict from the trace and the shift simulation
def verdict(args):
    try:
        summary = json.load(open(args.json))
        log = open(args.log, errors="replace").read()
    except OSError as error:
        print("check-scan: cannot read %s" % error.filename)
        print("check-scan: FAIL")
        return 1

    results = {}
    for match in re.finditer(
            r"^SHIFT chain (\d+) length (\d+) invert (\d) compared (\d+) mismatches (\d+) unknown (\d+)",
            log, re.M):
        chain, length, invert, compared, mismatches, unknown = (int(value) for value in match.groups())
        results[chain] = (length, invert, compared, mismatches, unknown)

    failed = list(summary["faults"])
    print("%-6s %-9s %8s %8s %7s %9s %10s %8s" % ("chain", "clock", "expected", "traced", "invert",
                                                   "compared", "mismatches", "unknown"))
    for entry in summary["chains"]:
        chain = entry["chain"]
        if chain not in results:
            failed.append("chain %d: no shift result" % chain)
            print("%-6d %-9s %8d %8d %7d %9s" % (chain, entry["clock"], entry["expected_length"],
                                                 entry["traced_length"], entry["invert"], "none"))
            continue
        length, invert, compared, mismatches, unknown = results[chain]
        print("%-6d %-9s %8d %8d %7d %9d %10d %8d" % (chain, entry["clock"], entry["expected_length"],
                                                      entry["traced_length"], invert, compared,
                                                      mismatches, unknown))
        if length != entry["expected_length"] or compared == 0:
            failed.append("chain %d: the simulation did not compare as expected" % chain)
        elif mismatches or unknown:
            failed.append("chain %d: %d mismatches and %d unknown bits at scan_out[%d]"
                          % (chain, mismatches, unknown, chain))
    if not re.search(r"^SHIFT DONE", log, re.M):
        failed.append("the shift simulation did not finish")

    for reason in failed:
        print("check-scan: %s" % reason)
    total = sum(entry["expected_length"] for entry in summary["chains"])
    print("check-scan: %d chains, %d flops, netlist %s" % (len(summary["chains"]), total, summary["netlist"]))
    print("check-scan: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# A copy of the netlist with one SI pin moved, so that one flop is skipped
def move_si(args):
    summary = json.load(open(args.json))
    entry = summary["chains"][args.chain]
    flops = entry["flops"]
    if entry["broken"] or len(flops) <= args.position:
        print("move-si: chain %d has no flop %d" % (args.chain, args.position))
        return 1
    skipped = flops[args.position - 1]
    target = flops[args.position]
    text = open(args.netlist).read()
    skipped_si = _pin_net(text, skipped, "SI")
    start, end, statement = _statement(text, target)
    moved = re.sub(r"\.SI\(\s*[^)]*?\s*\)", ".SI(%s)" % skipped_si, statement, count=1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + moved + text[end:])
    print("move-si: chain %d, SI of %s now taken from the SI net of %s (%s)"
          % (args.chain, target, skipped, skipped_si))
    return 0


def _statement(text, name):
    match = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(name), text, re.M)
    if not match:
        raise ValueError("no instance %s" % name)
    end = text.index(";", match.start())
    return match.start(), end, text[match.start():end]


def _pin_net(text, name, pin):
    _, _, statement = _statement(text, name)
    match = re.search(r"\.%s\(\s*((?:\\\S+\s)|[^()]*?)\s*\)" % pin, statement)
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace every chain from scan_out back to scan_in")
    command.add_argument("netlist")
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--json", required=True)
    command.add_argument("--plusargs", required=True)
    command.add_argument("--list", required=True)

    command = commands.add_parser("verdict", help="judge the trace and the shift simulation's log")
    command.add_argument("--json", required=True)
    command.add_argument("--log", required=True)

    command = commands.add_parser("move-si", help="write a copy with one SI pin moved")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--json", required=True)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--position", type=int, default=100)

    args = parser.parse_args()
    try:
        return {"trace": trace, "verdict": verdict, "move-si": move_si}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        print("scan chains: %s" % error)
        print("check-scan: FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
