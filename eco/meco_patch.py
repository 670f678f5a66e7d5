#!/usr/bin/env python3
"""The metal-only patch of marb_meco: found, mapped onto spares, recorded."""

import argparse
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "checks"))
from scan_chains import Netlist  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# Scan is held off in both netlists, and the scan test mode too.
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}


# Cell models
def read_models(paths):
    """Pins, output functions and kind of each cell in the simulation models."""
    text = re.sub(r"//[^\n]*", "", "\n".join(open(path).read() for path in paths))
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.groups()
        declarations = header + "," + body
        inputs = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[;,]", declarations)
        outputs = re.findall(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[;,]", declarations)
        sequential = "always" in body
        functions = {}
        for output, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*(.*?);", body):
            if not sequential:
                functions[output] = compile_expression(expression, inputs)
        cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential,
                       "functions": functions, "body": body}
    return cells


def python_expression(expression):
    expression = expression.replace("1'b1", "MASK").replace("1'b0", "0")
    # A ? (x) : (y), the only form of choice in the models
    choice = re.compile(r"(\w+)\s*\?\s*(\([^()]*\)|\w+)\s*:\s*(\([^()]*\)|\w+)")
    while choice.search(expression):
        expression = choice.sub(r"((\1 & \2) | (~\1 & \3))", expression)
    return expression


def compile_expression(expression, inputs):
    source = python_expression(expression)
    return eval("lambda %s: (%s) & MASK" % (", ".join(inputs) or "", source), {"MASK": MASK})


# Boundary of the comparison
def plain(name):
    """An instance name without the escape and without a register's kind suffix."""
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\$_[A-Z]+(_[A-Z0-9]+)*_$", "", name)


def kept_cell(name):
    """Cut points and VERSION read terms, where the patch joins the logic."""
    name = plain(name)
    return name.endswith("_cut.u_cell") or re.search(r"\.u_bit\.u_read$", name) is not None


def tie_cell(cell):
    return cell.startswith("TIEHI") or cell.startswith("TIELO")


class Design:
    """One netlist with its drivers, sources and compare points."""

    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.cells = cells
        self.driver = {}
        unknown = set()
        self.by_plain = {}
        for name, instance in self.netlist.instances.items():
            expand_buses(instance)
            self.by_plain[plain(name)] = name
        for name, instance in self.netlist.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                if instance["pins"]:
                    unknown.add(instance["cell"])
                continue
            for pin, net in instance["pins"].items():
                if pin.split("[")[0] in cell["outputs"] and net:
                    self.driver[net] = (name, pin)
        if unknown:
            raise ValueError("%s: cells without a model: %s" % (path, " ".join(sorted(unknown))))

    def resolve(self, net):
        seen = 0
        while net in self.netlist.alias:
            net = self.netlist.alias[net]
            seen += 1
            if seen > 1000:
                raise ValueError("a loop of assigns at %s" % net)
        return net

    def source_key(self, net):
        """The key of a net that starts a cone, or None for a gate's output."""
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        instance = self.netlist.instances[name]
        cell = self.cells[instance["cell"]]
        if cell["sequential"] or kept_cell(name) or not cell["functions"] or tie_cell(instance["cell"]):
            return ("pin", plain(name), pin)
        return None

    def compare_points(self):
        """Register data pins, kept-cell inputs, macro inputs and output ports."""
        points = {}
        for name, instance in self.netlist.instances.items():
            cell = self.cells.get(instance["cell"])
            if cell is None:
                continue
            if cell["sequential"] and "D" in instance["pins"]:
                points[("pin", plain(name), "D")] = instance["pins"]["D"]
            elif kept_cell(name) or not cell["functions"]:
                for pin, net in instance["pins"].items():
                    if net and pin.split("[")[0] in cell["inputs"] and "clk" not in pin.lower():
                        points[("pin", plain(name), pin)] = net
        for port, direction in self.netlist.ports.items():
            # The scan chains are stitched in layout, so their outputs differ.
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    def evaluate(self, net, values, memo):
        """Value of a net from the source values, without recursion."""
        stack = [net]
        while stack:
            current = self.resolve(stack[-1])
            if current in memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                memo[current] = source_value(key, values, self)
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            cell = self.cells[instance["cell"]]
            missing = [self.resolve(instance["pins"][p]) for p in cell["inputs"]
                       if instance["pins"].get(p) and self.resolve(instance["pins"][p]) not in memo]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.driver) + 100:
                    raise ValueError("a combinational loop through %s" % name)
                continue
            arguments = [memo[self.resolve(instance["pins"][p])] if instance["pins"].get(p) else 0
                         for p in cell["inputs"]]
            memo[current] = cell["functions"][pin](*arguments)
            stack.pop()
        return memo[self.resolve(net)]

    def cone(self, net, reusable=None):
        """Gates between a net and the sources of its cone, stopping at nets that
        the base already has."""
        gates = set()
        sources = set()
        stack = [net]
        seen = set()
        start = self.resolve(net)
        while stack:
            current = self.resolve(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None or (reusable and current != start and current in reusable):
                sources.add(current)
                continue
            name, _ = self.driver[current]
            gates.add(name)
            instance = self.netlist.instances[name]
            for pin in self.cells[instance["cell"]]["inputs"]:
                if instance["pins"].get(pin):
                    stack.append(instance["pins"][pin])
        return gates, sources


def expand_buses(instance):
    """Bus pins of macros, written as concatenations, one bit a pin."""
    for pin, net in list(instance["pins"].items()):
        if net.startswith("{"):
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            del instance["pins"][pin]
            for index, bit in enumerate(reversed(bits)):
                instance["pins"]["%s[%d]" % (pin, index)] = bit


def source_value(key, values, design):
    kind = key[0]
    if kind == "constant":
        return MASK if key[1] == "1'b1" else 0
    if kind == "port" and key[1] in HELD_PORTS:
        return MASK if HELD_PORTS[key[1]] else 0
    if kind == "pin":
        instance = instance_of(design, key[1])
        cell = design.cells[instance["cell"]]
        if tie_cell(instance["cell"]):
            return cell["functions"][key[2]]() if cell["functions"] else 0
    if key not in values:
        values[key] = random.getrandbits(WIDTH)
    return values[key]


# Difference
def find_difference(args):
    random.seed(args.seed)
    cells = read_models(args.models)
    base = Design(args.base, cells)
    patched = Design(args.patched, cells)
    base_points = base.compare_points()
    patched_points = patched.compare_points()

    values = {}
    base_memo = {}
    patched_memo = {}
    changed = []
    new = []
    for key, net in sorted(patched_points.items()):
        patched_value = patched.evaluate(net, values, patched_memo)
        if key not in base_points:
            new.append(key)
            continue
        if base.evaluate(base_points[key], values, base_memo) != patched_value:
            changed.append(key)
    gone = sorted(set(base_points) - set(patched_points))
    gone = [key for key in gone if not spare_name(key)]

    report = ["compare points: %d in the base, %d in the patched netlist" % (len(base_points), len(patched_points)),
              "changed: %d, new: %d, no longer present: %d" % (len(changed), len(new), len(gone))]
    report += ["changed %s" % " ".join(key[1:]) for key in changed]
    report += ["new %s" % " ".join(key[1:]) for key in new]
    report += ["no longer present %s" % " ".join(key[1:]) for key in gone]
    if gone:
        report.append("FAIL: the patched netlist lacks compare points of the base")

    # Nets of the base that the patch can take as they are: the same function
    # of the same sources, found by the simulated values
    # Nets driven by the smallest cells (xp33 to xp67) are left out: another
    # load on them, which may stand far off, costs more than a spare gate.
    # Nor are nets on paths of little slack, where another load would cost
    # the base its timing.
    critical = set()
    if args.critical:
        for line in open(args.critical):
            if not line.startswith("#") and line.strip():
                instance, pin = line.split()[:2]
                critical.add((plain(instance), pin))
    base_nets = {}
    for net, value in base_memo.items():
        if value in (0, MASK) or base.source_key(net) is not None:
            continue
        driver, pin = base.driver[net]
        if re.search(r"xp\d", base.netlist.instances[driver]["cell"]) or (plain(driver), pin) in critical:
            continue
        base_nets.setdefault(value, net)
    reusable = {}
    for net, value in patched_memo.items():
        if value in base_nets and patched.source_key(net) is None:
            reusable[net] = base.driver[base_nets[value]]

    # New registers, and the logic of every changed or new point, in one
    # group for each port and one for the configuration registers, so that
    # each group is built and placed beside its own points
    targets = changed + new
    registers = sorted({key[1] for key in new if key[0] == "pin"
                        and patched.cells[instance_of(patched, key[1])["cell"]]["sequential"]})
    groups = {}
    for key in targets:
        groups.setdefault(group_of(key), []).append(key)
    os.makedirs(args.out, exist_ok=True)
    bindings = {}
    lines = ["// Generated by eco/meco_patch.py from the patched and the base netlists"]
    for group in sorted(groups):
        lines += write_group(group, groups[group], patched, base, patched_points, registers,
                             reusable, bindings, report)
    with open(os.path.join(args.out, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "bindings.json"), "w") as handle:
        json.dump(bindings, handle, indent=1, sort_keys=True)
    with open(os.path.join(args.out, "groups.txt"), "w") as handle:
        handle.write("\n".join(sorted(groups)) + "\n")
    # Where each port of a group joins the base, for the timing of the base
    # that the group's synthesis is given
    with open(os.path.join(args.out, "timing_points.txt"), "w") as handle:
        for group in sorted(bindings):
            for port, key in sorted(bindings[group]["inputs"].items()):
                handle.write("%s input %s %s\n" % (group, port, " ".join(key)))
            for port, key in sorted(bindings[group]["outputs"].items()):
                handle.write("%s output %s %s\n" % (group, port, " ".join(key)))
    with open(os.path.join(args.out, "difference.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:2]))
    failed = gone or any(line.startswith("FAIL") for line in report)
    return 1 if failed else 0


def group_of(key):
    match = re.match(r"(u_port_\w+)\.", key[1])
    return match.group(1)[2:] if match else "cfg"


def spare_name(key):
    return key[0] == "pin" and key[1].startswith("spare_")


def instance_of(design, name):
    original = design.by_plain.get(plain(name))
    return design.netlist.instances[original] if original else None


def identifier(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def write_group(group, targets, patched, base, points, registers, reusable, bindings, report):
    """One group of the patch as a module: its gates, registers, and where its
    ports join the base."""
    gates = set()
    sources = set()
    for key in targets:
        cone_gates, cone_sources = patched.cone(points[key], reusable)
        gates |= cone_gates
        sources |= cone_sources
    own_registers = [key[1] for key in targets if key[0] == "pin" and key[1] in registers]
    binding = {"inputs": {}, "outputs": {}, "registers": {}, "ties": {}}
    bindings[group] = binding
    register_nets = {register: identifier(register + "_qn") for register in own_registers}

    # Sources: nets of the base, registers of the patch, or the base's kept ties
    inputs = []
    for net in sorted(sources):
        key = patched.source_key(net)
        name = identifier(net)
        if key is None:
            driver, pin = reusable[net]
            binding["inputs"][name] = ["pin", plain(driver), pin]
        elif key[0] == "pin" and key[1] in own_registers:
            continue
        elif key[0] == "pin" and key[1] in registers:
            binding["inputs"][name] = ["register", key[1], key[2]]
        else:
            if key[0] == "pin" and instance_of(base, key[1]) is None:
                report.append("FAIL: source %s has no twin in the base" % key[1])
            if key[0] == "undriven":
                report.append("FAIL: undriven net %s in a patched cone" % net)
            binding["inputs"][name] = list(key)
        inputs.append(name)

    outputs = []
    for key in targets:
        if key[0] == "pin" and key[1] in own_registers:
            continue
        name = identifier("target_" + "_".join(key[1:]))
        net = points[key]
        driver = patched.source_key(net)
        if driver is not None and driver[0] == "pin" and tie_cell(instance_of(patched, driver[1])["cell"]):
            # A kept tie of the base takes the point: a metal-only reconnection
            binding["ties"][name] = {"instance": driver[1], "pin": driver[2], "target": list(key)}
            continue
        binding["outputs"][name] = list(key)
        outputs.append((name, net))

    module = "marb_meco_patch_" + group
    ports = (["clk"] if own_registers else []) + inputs + [name for name, _ in outputs]
    lines = ["module %s (" % module, ",\n".join("  " + port for port in ports), ");"]
    if own_registers:
        lines.append("  input clk;")
    lines += ["  input %s;" % name for name in inputs]
    lines += ["  output %s;" % name for name, _ in outputs]

    wires = set()
    body = []
    for name in sorted(gates):
        instance = instance_of(patched, name)
        cell = patched.cells[instance["cell"]]
        for pin in cell["functions"]:
            out = identifier(instance["pins"][pin])
            wires.add(out)
            expression = model_expression(cell, pin)
            for input_pin in cell["inputs"]:
                net = instance["pins"].get(input_pin)
                value = net_reference(patched, net, register_nets) if net else "1'b0"
                expression = re.sub(r"\b%s\b" % input_pin, value, expression)
            body.append("  assign %s = %s;" % (out, expression))

    for register in own_registers:
        instance = instance_of(patched, register)
        data = net_reference(patched, instance["pins"]["D"], register_nets)
        stored = identifier(register + "_stored")
        output = register_nets[register]
        wires.add(output)
        body.append("  (* keep *) reg %s;" % stored)
        body.append("  always @(posedge clk) %s <= %s;" % (stored, data))
        body.append("  assign %s = ~%s;" % (output, stored))
        binding["registers"][register] = {"stored": stored, "output": output}

    for name, net in outputs:
        body.append("  assign %s = %s;" % (name, net_reference(patched, net, register_nets)))

    lines += ["  wire %s;" % wire for wire in sorted(wires - set(inputs))]
    lines += body
    lines.append("endmodule")
    report.append("patch %s: %d gates of the patched netlist, %d inputs, %d outputs, %d new registers, %d tie reconnections"
                  % (group, len(gates), len(inputs), len(outputs), len(own_registers), len(binding["ties"])))
    return lines


def model_expression(cell, pin):
    match = re.search(r"\bassign\s+%s\s*=\s*(.*?);" % pin, cell["body"])
    return "(" + match.group(1) + ")"


def net_reference(design, net, register_nets):
    key = design.source_key(net)
    if key is not None and key[0] == "constant":
        return key[1]
    if key is not None and key[0] == "pin" and key[1] in register_nets:
        return register_nets[key[1]]
    return identifier(design.resolve(net))


# Mapping onto the spares
def read_def(path):
    """Placed components and pins of a DEF, in microns."""
    components = {}
    pins = {}
    units = 1000
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            units = int(words[3])
        if words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        fields = statement.split()
        if place and len(fields) > 2 and fields[0] == "-":
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            if section == "COMPONENTS":
                components[unescape(fields[1])] = (fields[2], x, y)
            else:
                pins[unescape(fields[1])] = (x, y)
        statement = ""
    return components, pins


def unescape(name):
    return name.replace("\\", "")


def map_patch(args):
    bindings = json.load(open(args.bindings))
    cells = read_models(args.models)
    components, pins = read_def(args.def_file)
    by_plain = {}
    for name in components:
        by_plain.setdefault(plain(name), name)

    def place_of(key):
        if key[0] == "port":
            return pins[key[1]]
        name = by_plain.get(plain(key[1]))
        if name is None:
            raise ValueError("%s is not placed in the base" % key[1])
        return components[name][1:]

    # Free spares by master: every spare of the base, since the base is new
    spares = {}
    for name, (master, x, y) in components.items():
        if name.startswith("spare_"):
            spares.setdefault(master, []).append((name, x, y))
    flop_twin = {master.replace("SDFH", "DFFHQN"): master for master in spares if master.startswith("SDFH")}

    # Every group takes in turn its next cell, nearest its own points first by
    # the cell's depth from them, and that cell the nearest free spare of its
    # master, so that no group takes the spares beside another's points.
    groups = sorted(bindings, key=lambda group: (group != "cfg", group))
    netlists = {}
    homes = {}
    queues = {}
    for group in groups:
        binding = bindings[group]
        netlist = Netlist(os.path.join(args.mapped, "mapped_%s.v" % group), module="marb_meco_patch_" + group)
        netlists[group] = netlist
        places = [place_of(key) for key in binding["outputs"].values()]
        places += [place_of(tie["target"]) for tie in binding["ties"].values()]
        homes[group] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        depth = cell_depths(netlist, cells, set(binding["outputs"]))
        queues[group] = sorted(netlist.instances, key=lambda name: (depth.get(name, 99), name))

    # Each cell aims at the mean place of the cells that it drives and that
    # already have a spare, or of the changed points that it drives, so that
    # a chain of gates stays a chain of neighbours; a cell with neither aims
    # at its group's points. The base's inputs are left out, since a reused
    # net of the base may stand far off.
    anchors = {}
    loads = {}
    for group in groups:
        binding = bindings[group]
        netlist = netlists[group]
        readers = {}
        for name, instance in netlist.instances.items():
            for pin, net in instance["pins"].items():
                if pin in cells[instance["cell"]]["inputs"]:
                    readers.setdefault(netlist.alias.get(net, net), []).append(name)
        for name, instance in netlist.instances.items():
            points = []
            driven = []
            for pin, net in instance["pins"].items():
                net = netlist.alias.get(net, net)
                for port, key in binding["outputs"].items():
                    if netlist.alias.get(port, port) == net:
                        points.append(place_of(key))
                if pin in cells[instance["cell"]]["outputs"]:
                    driven += readers.get(net, [])
            anchors[(group, name)] = points
            loads[(group, name)] = driven

    assignment = {}
    placed = {}
    record = []
    failures = []
    while any(queues.values()):
        for group in groups:
            if not queues[group]:
                continue
            name = queues[group].pop(0)
            master = netlists[group].instances[name]["cell"]
            spare_master = flop_twin.get(master, master)
            free = spares.get(spare_master, [])
            if not free:
                failures.append("%s %s (%s): no free spare of %s" % (group, name, master, spare_master))
                continue
            points = list(anchors[(group, name)])
            points += [placed[(group, load)] for load in loads[(group, name)] if (group, load) in placed]
            aim = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else homes[group]
            best = min(free, key=lambda spare: abs(spare[1] - aim[0]) + abs(spare[2] - aim[1]))
            free.remove(best)
            assignment[(group, name)] = best[0]
            placed[(group, name)] = best[1:]
            home = homes[group]
            record.append((group, name, master, best[0], spare_master, best[1], best[2], home[0], home[1],
                           abs(best[1] - home[0]) + abs(best[2] - home[1])))

    # The spare flop that holds each new register
    register_spare = {}
    for group in groups:
        for name, instance in netlists[group].instances.items():
            if not cells[instance["cell"]]["sequential"]:
                continue
            for register, names in bindings[group]["registers"].items():
                if instance["pins"].get("QN") == names["output"] or name.lstrip("\\").startswith(names["stored"]):
                    register_spare[register] = assignment.get((group, name))
    lines = ["# Generated by eco/meco_patch.py map: the patch on spare cells"]
    for group in groups:
        lines += group_commands(group, netlists[group], cells, bindings[group], assignment, register_spare)

    with open(args.commands, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.record, "w") as handle:
        handle.write("# Generated by eco/meco_patch.py map: each cell of the patch and the spare it takes\n")
        handle.write("group,patch_cell,master,spare,spare_master,spare_x_um,spare_y_um,home_x_um,home_y_um,distance_um\n")
        for row in sorted(record, key=lambda row: (row[0], row[3])):
            handle.write("%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f\n" % row)
    print("patch on spares: %d cells placed, %d without a spare" % (len(record), len(failures)))
    for failure in failures:
        print("FAIL no spare: %s" % failure)
    for group in groups:
        distances = sorted(row[9] for row in record if row[0] == group)
        if distances:
            print("group %s: %d cells, distance to its points median %.1f um, worst %.1f um"
                  % (group, len(distances), distances[len(distances) // 2], distances[-1]))
    return 1 if failures else 0


def cell_depths(netlist, cells, outputs):
    """Levels of logic between each cell and the group's outputs."""
    output_nets = set(outputs) | {netlist.alias[name] for name in outputs if name in netlist.alias}
    driver_of = {}
    for name, instance in netlist.instances.items():
        for pin, net in instance["pins"].items():
            if pin in cells[instance["cell"]]["outputs"]:
                driver_of[net] = name
    depth = {driver_of[net]: 0 for net in output_nets if net in driver_of}
    frontier = list(depth)
    while frontier:
        following = []
        for name in frontier:
            instance = netlist.instances[name]
            for pin, net in instance["pins"].items():
                if pin in cells[instance["cell"]]["inputs"] and net in driver_of:
                    source = driver_of[net]
                    if source not in depth:
                        depth[source] = depth[name] + 1
                        following.append(source)
        frontier = following
    return depth


def group_commands(group, netlist, cells, binding, assignment, register_spare):
    """Commands for the layout script: each spare's pins, then each changed point."""
    net_source = {}
    for name, instance in netlist.instances.items():
        cell = cells[instance["cell"]]
        for pin in cell["outputs"]:
            net = instance["pins"].get(pin)
            if not net:
                continue
            if cell["sequential"]:
                # A used spare flop keeps its scan chain net on QN.
                net_source[net] = "pin %s %s" % (assignment[(group, name)], pin)
            else:
                net_source[net] = "new meco_%s_%s" % (group, re.sub(r"[^A-Za-z0-9_]", "_", net))

    def reference(net):
        net = netlist.alias.get(net, net)
        if net in ("1'b0", "1'b1"):
            raise ValueError("%s: a constant in the patch needs a tie" % group)
        if net in binding["inputs"]:
            key = binding["inputs"][net]
            if key[0] == "port":
                return "port %s" % key[1]
            if key[0] == "register":
                return "pin %s QN" % register_spare[key[1]]
            return "pin {%s} %s" % (key[1], key[2])
        if net in net_source:
            return net_source[net]
        raise ValueError("%s: net %s of the patch has no source" % (group, net))

    lines = ["# group %s" % group]
    for name in sorted(netlist.instances):
        if (group, name) not in assignment:
            continue
        instance = netlist.instances[name]
        cell = cells[instance["cell"]]
        spare = assignment[(group, name)]
        for pin in cell["inputs"]:
            if pin == "CLK":
                continue
            lines.append("connect {%s} %s %s" % (spare, pin, reference(instance["pins"][pin])))
        for pin in cell["outputs"]:
            net = instance["pins"].get(pin)
            if net and not cell["sequential"]:
                lines.append("drive {%s} %s %s" % (spare, pin, reference(net)))
    for port, key in sorted(binding["outputs"].items()):
        lines.append("target {%s} %s %s" % (key[1], key[2], reference(port)))
    for tie in binding["ties"].values():
        lines.append("target {%s} %s pin {%s} %s" % (tie["target"][1], tie["target"][2], tie["instance"], tie["pin"]))
    return lines


# Record of the change
def net_routes(path):
    """Each net's connections and its routed segments, by layer, in a DEF."""
    nets = {}
    inside = False
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith("NETS ")
            continue
        if stripped.startswith("END NETS"):
            break
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            raise ValueError("%s: unparsed net: %s" % (path, text[:80]))
        name = text.split()[1]
        head, _, routing = text.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0]))
        segments = {}
        for part in re.split(r"\bNEW\b", routing):
            words = part.replace(";", "").split()
            if not words:
                continue
            layer = words[0]
            segments.setdefault(layer, set()).add(" ".join(words[1:]))
            for via in re.findall(r"\)\s+(\S+)\s*$", part):
                segments.setdefault("via " + via, set()).add(" ".join(words[1:]))
        nets[unescape(name)] = (pins, segments)
    return nets


def record_change(args):
    """Spares used and left, nets routed again, and the layers that changed."""
    before = net_routes(args.base_def)
    after = net_routes(args.def_file)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    layers = {}
    for name in changed:
        old = before.get(name, (frozenset(), {}))[1]
        new = after.get(name, (frozenset(), {}))[1]
        for layer in set(old) | set(new):
            difference = len(old.get(layer, set()) ^ new.get(layer, set()))
            if difference:
                layers[layer] = layers.get(layer, 0) + difference
    components, _ = read_def(args.def_file)
    used = {row.split(",")[3] for row in open(args.record) if not row.startswith(("#", "group,"))}
    clusters = {}
    for name, (master, _, _) in components.items():
        if name.startswith("spare_") and not master.startswith("TIE"):
            cluster = name.split("_")[1]
            total, taken = clusters.get(cluster, (0, 0))
            clusters[cluster] = (total + 1, taken + (name in used))
    lines = ["# Generated by eco/meco_patch.py record from the routed DEFs of marb_eco and marb_meco",
             "nets routed again: %d" % len(changed),
             "segments changed by layer: " + ", ".join("%s %d" % (layer, count) for layer, count in sorted(layers.items())),
             "spares used: %d of %d" % (len(used), sum(total for total, _ in clusters.values())),
             "cluster,spares,used,free"]
    lines += ["%s,%d,%d,%d" % (cluster, total, taken, total - taken)
              for cluster, (total, taken) in sorted(clusters.items(), key=lambda item: (item[0].startswith("g"), item[0]))]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:4]))
    # The DEF names a via by the two metals that it joins (VIA78 is V7).
    frozen = [layer for layer in layers if re.search(r"M8|M9|V7|V8|VIA78|VIA89|VIA9", layer)]
    if frozen:
        print("FAIL: the change touches %s" % ", ".join(sorted(frozen)))
        return 1
    return 0


def spare_masters(args):
    """The masters that the base's spares offer, flops as their plain twins."""
    components, _ = read_def(args.def_file)
    masters = set()
    for name, (master, _, _) in components.items():
        if name.startswith("spare_") and not master.startswith("TIE"):
            masters.add(master.replace("SDFH", "DFFHQN"))
    if not masters:
        print("FAIL: the base has no spare cells", file=sys.stderr)
        return 1
    print(" ".join(sorted(masters)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    difference = commands.add_parser("difference", help="the logic that differs, as a module")
    difference.add_argument("--models", required=True, nargs="+")
    difference.add_argument("--base", required=True, help="the routed base netlist")
    difference.add_argument("--patched", required=True, help="the synthesized patched netlist")
    difference.add_argument("--out", required=True)
    difference.add_argument("--seed", type=int, default=1)
    difference.add_argument("--critical", help="outputs of the base on paths of little slack, not to be loaded")
    mapping = commands.add_parser("map", help="the synthesized patch onto the nearest free spares")
    mapping.add_argument("--models", required=True, nargs="+")
    mapping.add_argument("--mapped", required=True, help="the folder of the groups synthesized onto the spares' masters")
    mapping.add_argument("--bindings", required=True)
    mapping.add_argument("--def", dest="def_file", required=True, help="the routed base")
    mapping.add_argument("--commands", required=True)
    mapping.add_argument("--record", required=True)
    record = commands.add_parser("record", help="spares used and left, nets routed again, layers changed")
    record.add_argument("--base-def", required=True)
    record.add_argument("--def", dest="def_file", required=True)
    record.add_argument("--record", required=True, help="the spares used, from map")
    record.add_argument("--out", required=True)
    masters = commands.add_parser("masters", help="the masters of the base's spares")
    masters.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if args.command == "difference":
        sys.exit(find_difference(args))
    if args.command == "masters":
        sys.exit(spare_masters(args))
    if args.command == "record":
        sys.exit(record_change(args))
    sys.exit(map_patch(args))


if __name__ == "__main__":
    main()
