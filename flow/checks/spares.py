#!/usr/bin/env python3
"""Holds the spare cells of a layout of marb to the spare plan: every spare
made after global placement is still there and free, its inputs tied, and
every spare flop on a scan chain and on an ungated clk leaf that is not one
of the ECO's spare leaves."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLAN = os.path.join(ROOT, "flow", "spare_plan.txt")
NAME = re.compile(r"^spare_(g\d{3}|cfg|hub|dsp[01]|cam[0-3])_([a-z0-9]+)_(\d+)$")
CLUSTERS = ("cfg", "hub", "dsp0", "dsp1", "cam0", "cam1", "cam2", "cam3")
TIES = ("tiehi", "tielo")
SPARE_LEAF = "clock_spare_leaf_"
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
WALK_LIMIT = 64
TIE_REACH_UM = 20.0


def read_plan(path):
    """Cell and counts of each kind: group, cfg, hub, port."""
    plan = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 6:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        kind, cell, *counts = words
        plan[kind] = {"cell": cell, "group": int(counts[0]), "cfg": int(counts[1]),
                      "hub": int(counts[2]), "port": int(counts[3])}
    if not plan:
        raise ValueError(f"{path}: no kinds")
    return plan


def read_record(path):
    """The spares as made: name, group, cell."""
    spares = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not NAME.match(words[0]):
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        spares[words[0]] = {"group": words[1], "cell": words[2]}
    return spares


def read_blockages(path):
    """Placement blockages of a DEF, hard and soft, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    boxes = []
    for entry in (block.group(1).split(";") if block else []):
        if "PLACEMENT" not in entry:
            continue
        numbers = [int(value) / units for value in re.findall(r"-?\d+", entry.split("RECT", 1)[1])]
        boxes.append(("soft" if "SOFT" in entry else "hard", tuple(numbers[:4])))
    return boxes


def column(group):
    if group.startswith("g"):
        return "group"
    return group if group in ("cfg", "hub") else "port"


def kind_of(name):
    return NAME.match(name).group(2)


class Layout:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
        self.driver = floorplan.drivers(design, cells)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.cells.get(self.master(inst), {}).get("pins", {}).get(pin)

    def ports(self, net):
        return [pin for inst, pin in self.design["nets"].get(net, []) if inst == "PIN"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and (inst, pin) != self.driver.get(net)]

    def walk_up(self, net):
        """The cells from a net back to the input port that feeds it, through
        single-input cells and clock gates, and the port reached."""
        passed = []
        for _ in range(WALK_LIMIT):
            if net is None:
                return passed, None
            ports = self.ports(net)
            if net not in self.driver:
                return passed, ports[0] if ports else None
            inst, _ = self.driver[net]
            passed.append(inst)
            master = self.master(inst)
            net = self.net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return passed, None


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, text, examples=()):
        examples = list(examples)
        if examples:
            text += " (" + ", ".join(examples[:4]) + (f" and {len(examples) - 4} more" if len(examples) > 4 else "") + ")"
        print(f"check-spares: {'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


def check_plan(report, plan, record):
    groups = {}
    for name, spare in record.items():
        groups.setdefault(spare["group"], []).append(name)
    grid = sorted(group for group in groups if group.startswith("g"))
    missing = [cluster for cluster in CLUSTERS if cluster not in groups]
    short = []
    for group, names in sorted(groups.items()):
        counts = {}
        for name in names:
            counts[kind_of(name)] = counts.get(kind_of(name), 0) + 1
        wanted = {kind: entry[column(group)] for kind, entry in plan.items() if entry[column(group)]}
        if counts != wanted:
            short.append(group)
    report.item("spares/plan", bool(grid) and not missing and not short,
                f"{len(record)} spares made, {len(grid)} grid groups and {len(groups) - len(grid)} clusters, "
                f"each with the plan's mix", [f"no {cluster} cluster" for cluster in missing]
                + [f"{group} off the plan" for group in short])


def check_survival(report, layout, plan, record):
    components = layout.design["components"]
    lost, changed, loose = [], [], []
    for name, spare in sorted(record.items()):
        component = components.get(name)
        if component is None:
            lost.append(name)
            continue
        cell = component["master"]
        if kind_of(name) == "sdfh":
            same = cell.startswith("SDFH")
        else:
            same = cell == spare["cell"]
        if not same:
            changed.append(f"{name} is {cell}")
        if component["status"] not in ("PLACED", "FIXED"):
            loose.append(name)
    extra = [name for name in components if NAME.match(name) and name not in record]
    report.item("spares/survive", not lost and not changed and not loose and not extra,
                f"{len(record) - len(lost)} of {len(record)} spares in the layout, {len(changed)} changed, "
                f"{len(loose)} unplaced, {len(extra)} not in the record",
                [f"{name} missing" for name in lost] + changed + [f"{name} unplaced" for name in loose]
                + [f"{name} not made as a spare" for name in extra])


def tie_driven(layout, net):
    driver = layout.driver.get(net)
    return driver is not None and layout.master(driver[0]).startswith("TIE")


def check_ties(report, layout, record):
    components = layout.design["components"]
    untied, used = [], []
    inputs = 0
    for name in sorted(record):
        if name not in components:
            continue
        kind = kind_of(name)
        pins = layout.cells.get(components[name]["master"], {}).get("pins", {})
        for pin, direction in sorted(pins.items()):
            if pin in ("VDD", "VSS"):
                continue
            net = layout.net_of.get((name, pin))
            if direction == "OUTPUT":
                if kind not in TIES and kind != "sdfh" and net is not None and layout.loads(net):
                    used.append(f"{name}/{pin}")
                continue
            if kind == "sdfh" and pin in ("CLK", "SE", "SI"):
                continue
            inputs += 1
            if net is None or not tie_driven(layout, net):
                untied.append(f"{name}/{pin}")
    report.item("spares/tied", not untied, f"{inputs - len(untied)} of {inputs} spare inputs tied", untied)
    report.item("spares/free", not used, f"{len(used)} spare gate outputs drive a load", used)


def check_flops(report, layout, record, chains):
    on_chain = set()
    for _, members, clocks in chains:
        if clocks == {CLOCK_PORT}:
            on_chain.update(members)
    flops = [name for name in sorted(record) if kind_of(name) == "sdfh" and name in layout.design["components"]]
    gated, spare_leaf, unclocked, no_enable, off_chain = [], [], [], [], []
    leaves = set()
    for name in flops:
        net = layout.net_of.get((name, "CLK"))
        passed, port = layout.walk_up(net)
        if port != CLOCK_PORT:
            unclocked.append(f"{name} reaches {port}")
        elif not passed:
            unclocked.append(f"{name} on the clk port net without a leaf")
        else:
            leaf = passed[0]
            leaves.add(leaf)
            gates = [inst for inst in passed if layout.master(inst).startswith("ICG")]
            if gates:
                gated.append(f"{name} behind {gates[0]}")
            if any(inst.startswith(SPARE_LEAF) for inst in passed):
                spare_leaf.append(f"{name} on {leaf}")
        _, enable = layout.walk_up(layout.net_of.get((name, "SE")))
        if enable != SCAN_ENABLE_PORT:
            no_enable.append(name)
        if name not in on_chain:
            off_chain.append(name)
    report.item("spares/clock", not unclocked and not gated and not spare_leaf,
                f"{len(flops) - len(unclocked) - len(gated) - len(spare_leaf)} of {len(flops)} spare flops on "
                f"{len(leaves)} ungated clk leaves that are not ECO spare leaves",
                unclocked + [f"gated: {entry}" for entry in gated] + [f"ECO spare leaf: {entry}" for entry in spare_leaf])
    report.item("spares/scan", not no_enable and not off_chain,
                f"{len(flops) - len(off_chain)} of {len(flops)} spare flops on a clk scan chain, "
                f"{len(flops) - len(no_enable)} with scan enable",
                [f"{name} off every chain" for name in off_chain] + [f"{name} without scan enable" for name in no_enable])


def check_reach(report, layout, record):
    """Every spare within reach of a tie-high and a tie-low cell of its own group."""
    components = layout.design["components"]
    places = {}
    for name, spare in record.items():
        if name in components and "x" in components[name]:
            places.setdefault(spare["group"], []).append((name, components[name]["x"], components[name]["y"]))
    far = []
    worst = 0.0
    for group, members in sorted(places.items()):
        for tie in TIES:
            ties = [(x, y) for name, x, y in members if kind_of(name) == tie]
            for name, x, y in members:
                reach = min((abs(x - tx) + abs(y - ty) for tx, ty in ties), default=float("inf"))
                worst = max(worst, reach)
                if reach > TIE_REACH_UM:
                    far.append(f"{name} {reach:.1f} um from a {tie}")
    report.item("spares/reach", not far, f"the farthest spare is {worst:.1f} um from a tie-high or tie-low cell "
                f"of its group, limit {TIE_REACH_UM:g} um", far)


def check_unmoved(report, layout, record, base):
    """For a revision of the base: every spare where and as the base has it."""
    moved = []
    for name in sorted(record):
        now, before = layout.design["components"].get(name), base["components"].get(name)
        if now is None or before is None:
            continue
        if any(now.get(key) != before.get(key) for key in ("master", "x", "y", "orient")):
            moved.append(name)
    report.item("spares/unmoved", not moved, f"{len(moved)} spares moved, resized or turned since the base", moved)


def check_places(report, layout, record, blockages, revision):
    components = layout.design["components"]
    gaps = [(name, floorplan.pin_edge_box(c, layout.cells)) for name, c in components.items()
            if c["master"] == floorplan.MACRO and c["status"] != "UNPLACED"]
    macros = [floorplan.cell_box(c, layout.cells) for c in components.values()
              if c["master"] == floorplan.MACRO and c["status"] != "UNPLACED"]
    box, (notch_x, notch_y) = floorplan.outline(layout.design["die"])
    notch = (notch_x, notch_y, box[2], box[3])
    wrong = []
    for name in sorted(record):
        component = components.get(name)
        if component is None or "x" not in component:
            continue
        cell = floorplan.cell_box(component, layout.cells)
        if floorplan.overlaps(cell, notch):
            wrong.append(f"{name} in the notch")
        elif any(floorplan.overlaps(cell, macro) for macro in macros):
            wrong.append(f"{name} on a macro")
        elif any(floorplan.overlaps(cell, gap) for _, gap in gaps):
            wrong.append(f"{name} in a pin-access gap")
        elif any(floorplan.overlaps(cell, blocked) for kind, blocked in blockages):
            wrong.append(f"{name} in a placement blockage")
    # A revision may have lifted the ECO's band, and is held to the base's
    # places instead.
    soft = [blocked for kind, blocked in blockages if kind == "soft"]
    report.item("spares/places", not wrong and (revision or bool(soft)),
                f"{len(wrong)} spares in the notch, on a macro, in a pin-access gap or in a blockage, "
                f"{len(soft)} soft blockage (the ECO's band) read", wrong)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, normally the final DEF")
    parser.add_argument("--record", required=True, help="the spares as made after global placement")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--base", help="for a revision of the base: the base's DEF, whose spares must stay put")
    args = parser.parse_args()
    report = Report()
    try:
        plan = read_plan(args.plan)
        record = read_record(args.record)
        cells = floorplan.read_lef(floorplan.CELL_LEFS + [floorplan.MACRO_LEF])
        design = floorplan.read_def(args.def_file)
        blockages = read_blockages(args.def_file)
        base = floorplan.read_def(args.base) if args.base else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"check-spares: {error}")
        print("check-spares: FAIL")
        return 1
    if not record:
        print(f"check-spares: {args.record} lists no spares")
        print("check-spares: FAIL")
        return 1
    unknown = sorted({component["master"] for component in design["components"].values()} - set(cells))
    if unknown:
        print(f"check-spares: cells without a view: {', '.join(unknown[:5])}")
        print("check-spares: FAIL")
        return 1

    layout = Layout(design, cells)
    chains, broken = floorplan.trace_chains(design, cells)
    check_plan(report, plan, record)
    check_survival(report, layout, plan, record)
    check_ties(report, layout, record)
    check_flops(report, layout, record, chains)
    check_places(report, layout, record, blockages, base is not None)
    check_reach(report, layout, record)
    if base is not None:
        check_unmoved(report, layout, record, base)
    if broken:
        report.item("spares/chains", False, "scan chains broken", broken)
    print(f"check-spares: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
