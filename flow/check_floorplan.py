#!/usr/bin/env python3
"""Holds a floorplan or placement DEF of marb, and the flow's settings, to the
floorplan and scan targets of the plan."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
MACRO = "fakeregfile_128x64"
MACRO_LEF = os.path.join(PLATFORM, "lef", f"{MACRO}.lef")

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
PIN_GAP_UM = 5.0
SITE_UM = 0.054
ROW_UM = 0.270
CORE_MARGIN_UM = 1.08
SLVT_LIMIT = 28.0
CORE_CHAINS = 16
RING_CHAINS = 1

# Pin layers of vertical and horizontal edges
VERTICAL_LAYERS = {"M4", "M6"}
HORIZONTAL_LAYERS = {"M5", "M7"}

# Allowed orientations of the register files, in DEF's names, by port
MACRO_ORIENT = {"cam0": "FN", "cam1": "FN", "cam2": "FN", "cam3": "FN", "dsp0": "N", "dsp1": "N"}

# Physical cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Views

def read_lef(paths):
    """Cell sizes, classes and pin directions from LEF files."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and not pin:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def polygon(numbers):
    values = [float(value) for value in numbers.split()]
    return list(zip(values[0::2], values[1::2]))


def area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def read_def(path):
    """Outline, components, pins and nets of a DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    components = {}
    block = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in (block.group(1).split(";") if block else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {"master": master, "status": status, "x": int(x) / units,
                                          "y": int(y) / units, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}

    pins = {}
    block = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (block.group(1).split(";\n") if block else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pin = {"net": unescape(match.group(2)), "use": use.group(1) if use else "SIGNAL"}
        if layer and place:
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            x, y = int(place.group(2)), int(place.group(3))
            pin.update(layer=layer.group(1), box=((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
        pins[name] = pin

    nets = {}
    block = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (block.group(1).split(";\n") if block else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return {"die": die, "components": components, "pins": pins, "nets": nets}


def unescape(name):
    return name.replace("\\", "")


# Geometry of the L

def outline(die):
    """Bounding box and notch corner of the die."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in die if box[0] < x < box[2] and box[1] < y < box[3]]
    notch = inner[0] if inner else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return box, notch


def cell_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def scan_area(master, cells):
    """A cell's area, a plain flop counted as its scan twin."""
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    width, height = cells[master]["size"]
    return width * height


# Checks

class Report:
    def __init__(self, only):
        self.only = only
        self.failed = []

    def wants(self, name):
        return not self.only or name in self.only

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


def check_utilization(report, design, cells, settings, stage):
    core = polygon(settings["CORE_AREA"])
    core_area = area(core)
    logic = sum(scan_area(c["master"], cells) for c in design["components"].values()
                if c["master"] != MACRO and not PHYSICAL.match(c["master"]))
    macros = sum(scan_area(c["master"], cells) for c in design["components"].values() if c["master"] == MACRO)
    utilization = 100 * (logic + macros) / core_area
    text = (f"{utilization:.2f}% of the L-shaped core ({logic:.0f} um2 of cells with scan flops, "
            f"{macros:.0f} um2 of macros, over {core_area:.0f} um2)")
    if stage == "floorplan":
        report.item("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                    text + f", target {TARGET_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}")
    else:
        report.item("utilization", True, text)


def check_outline(report, design, settings):
    die = polygon(settings["DIE_AREA"])
    same = [(round(x, 3), round(y, 3)) for x, y in design["die"]]
    report.item("outline", sorted(same) == sorted((round(x, 3), round(y, 3)) for x, y in die) and len(die) == 6,
                f"the die is the six-cornered L of the settings ({len(design['die'])} corners)")


def check_notch(report, design, cells):
    box, (notch_x, notch_y) = outline(design["die"])
    notch = (notch_x, notch_y, box[2], box[3])
    inside = [name for name, c in design["components"].items()
              if c["status"] != "UNPLACED" and overlaps(cell_box(c, cells), notch)]
    report.item("notch", not inside, f"{len(inside)} cells in the notch" + (f" (first {inside[0]})" if inside else ""))


def macro_port(name):
    match = re.search(r"u_rob_(dsp[01]|cam[0-3])", name)
    return match.group(1) if match else None


def pin_edge_box(component, cells):
    """The pin-access gap in front of a register file's pin edge."""
    x1, y1, x2, y2 = cell_box(component, cells)
    if component["orient"] in ("N", "FS"):
        return (x1 - PIN_GAP_UM, y1, x1, y2)
    return (x2, y1, x2 + PIN_GAP_UM, y2)


def check_macros(report, design, cells, settings):
    macros = {name: c for name, c in design["components"].items() if c["master"] == MACRO}
    report.item("macros/count", len(macros) == 12, f"{len(macros)} {MACRO} macros, 12 expected")
    core = polygon(settings["CORE_AREA"])
    core_box = (min(x for x, _ in core), min(y for _, y in core), max(x for x, _ in core), max(y for _, y in core))
    box, (notch_x, notch_y) = outline(design["die"])
    core_notch = (notch_x - CORE_MARGIN_UM, notch_y - CORE_MARGIN_UM, box[2], box[3])
    wrong, outside, loose, grid = [], [], [], []
    by_port = {}
    for name, c in sorted(macros.items()):
        port = macro_port(name)
        by_port.setdefault(port, []).append(name)
        if c["status"] not in ("FIXED", "FIRM"):
            loose.append(name)
            continue
        if MACRO_ORIENT.get(port) != c["orient"]:
            wrong.append(f"{name} {c['orient']}")
        cell = cell_box(c, cells)
        if not (core_box[0] <= cell[0] and cell[2] <= core_box[2] and core_box[1] <= cell[1] and cell[3] <= core_box[3]) \
                or overlaps(cell, core_notch):
            outside.append(name)
        if abs(c["x"] / SITE_UM - round(c["x"] / SITE_UM)) > 1e-6 or abs(c["y"] / ROW_UM - round(c["y"] / ROW_UM)) > 1e-6:
            grid.append(name)
    report.item("macros/ports", sorted(by_port) == sorted(MACRO_ORIENT) and all(len(v) == 2 for v in by_port.values()),
                "two macros in each reorder buffer")
    report.item("macros/placed", not loose, f"{len(loose)} macros not fixed")
    report.item("macros/orientation", not wrong, "upright, pins facing the reorder logic"
                + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    report.item("macros/inside", not outside, "inside the L-shaped core" + (f"; outside: {', '.join(outside)}" if outside else ""))
    report.item("macros/grid", not grid, "on the site and row grid" + (f"; off: {', '.join(grid)}" if grid else ""))
    names = sorted(macros)
    crowded = [f"{a} {b}" for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps(cell_box(macros[a], cells), cell_box(macros[b], cells))
               or overlaps(pin_edge_box(macros[a], cells), cell_box(macros[b], cells))
               or overlaps(pin_edge_box(macros[b], cells), cell_box(macros[a], cells))]
    report.item("macros/spacing", not crowded, f"no overlap, {PIN_GAP_UM:g} um free in front of each pin edge"
                + (f"; crowded: {', '.join(crowded)}" if crowded else ""))


def check_keepouts(report, design, cells):
    gaps = [(name, pin_edge_box(c, cells)) for name, c in design["components"].items()
            if c["master"] == MACRO and c["status"] != "UNPLACED"]
    inside = []
    for name, c in design["components"].items():
        if c["master"] == MACRO or c["status"] == "UNPLACED":
            continue
        cell = cell_box(c, cells)
        for macro, gap in gaps:
            if overlaps(cell, gap):
                inside.append(f"{name} before {macro}")
                break
    report.item("keepouts", not inside, f"{len(inside)} cells in the pin-access gaps"
                + (f" (first {inside[0]})" if inside else ""))


def pin_group(name):
    for prefix in ("dsp0", "dsp1", "cam0", "cam1", "cam2", "cam3", "dn", "ring", "scan"):
        if name.startswith(prefix + "_"):
            return prefix
    return name


def check_pins(report, design):
    box, (notch_x, notch_y) = outline(design["die"])
    width, height = box[2] - box[0], box[3] - box[1]
    band = height / 4
    rules = {
        "cam0": ("west", 0, band), "cam1": ("west", band, 2 * band),
        "cam2": ("west", 2 * band, 3 * band), "cam3": ("west", 3 * band, 4 * band),
        "dsp0": ("notch west", notch_y, box[3]), "dsp1": ("notch south", notch_x, box[2]),
        "dn": ("south", 0, width), "clk": ("south", width / 2 - 5, width / 2 + 5),
        "rst_n": ("south", width / 2 - 5, width / 2 + 5),
        "ring": ("east", 0, notch_y), "scan": ("east", 0, notch_y),
    }
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = pin_group(name)
        if group not in rules or "box" not in pin:
            wrong.append(f"{name} (unplaced or unknown)")
            continue
        edge, low, high = rules[group]
        x1, y1, x2, y2 = pin["box"]
        if edge == "west":
            on = x1 <= box[0] + 1e-6 and pin["layer"] in VERTICAL_LAYERS and low <= y1 and y2 <= high
        elif edge == "east":
            on = x2 >= box[2] - 1e-6 and pin["layer"] in VERTICAL_LAYERS and low <= y1 and y2 <= high
        elif edge == "south":
            on = y1 <= box[1] + 1e-6 and pin["layer"] in HORIZONTAL_LAYERS and low <= x1 and x2 <= high
        elif edge == "notch west":
            on = abs(x2 - notch_x) < 1e-6 and pin["layer"] in VERTICAL_LAYERS and low <= y1 and y2 <= high
        else:
            on = abs(y2 - notch_y) < 1e-6 and pin["layer"] in HORIZONTAL_LAYERS and low <= x1 and x2 <= high
        if not on:
            wrong.append(f"{name} on {pin['layer']} at ({x1:.3f}, {y1:.3f}), wants the {edge} edge")
    north = [name for name, pin in design["pins"].items() if "box" in pin and pin["box"][3] >= box[3] - 1e-6
             and pin["use"] not in ("POWER", "GROUND")]
    report.item("pins/edges", not wrong, f"{len(design['pins'])} pins, {len(wrong)} off their edge or layer"
                + (f" (first {wrong[0]})" if wrong else ""))
    report.item("pins/north", not north, f"{len(north)} signal pins on the north edge, kept free for the ECO")


def check_thresholds(report, design):
    counts = {"L": 0, "R": 0, "SL": 0}
    for c in design["components"].values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", c["master"])
        if match and not PHYSICAL.match(c["master"]):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = 100 * counts["SL"] / total if total else 0
    report.item("thresholds", share <= SLVT_LIMIT, f"SLVT {share:.1f}% of {total} cells (LVT {counts['L']}, "
                f"RVT {counts['R']}, SLVT {counts['SL']}), limit {SLVT_LIMIT:g}%")


def check_layers(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.item("layers", high == "M7" and low in ("M1", "M2"), f"signals route on {low} to {high}, within M1 to M7")


def drivers(design, cells):
    """For each net, its driving component and pin."""
    found = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            component = design["components"].get(inst)
            if component and cells.get(component["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                found[net] = (inst, pin)
    return found


def trace_chains(design, cells):
    """Each scan chain's flops in order from its scan_in, with their clock ports."""
    components = design["components"]
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    index = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}
    by_net = {net: pins for net, pins in design["nets"].items()}
    driver = drivers(design, cells)

    def clock_port(inst):
        net = index.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for other, pin in by_net.get(net, []) if other == "PIN"]
            if net not in driver:
                return ports[0] if ports else None
            source, _ = driver[net]
            master = components[source]["master"]
            following = "CLK" if master.startswith("ICG") else "A"
            net = index.get((source, following))
        return None

    def following_flop(net):
        """The flop whose SI the net reaches, or the scan output, through buffers and inverters."""
        frontier, seen = [net], set()
        for _ in range(16):
            following = []
            for each in frontier:
                if each is None or each in seen:
                    continue
                seen.add(each)
                for inst, pin in by_net.get(each, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return None, pin
                    if inst == "PIN" or (inst, pin) == driver.get(each):
                        continue
                    if pin == "SI" and inst in flops:
                        return inst, None
                    if re.match(r"(BUF|HB|INV)", components[inst]["master"]):
                        following.append(index.get((inst, "Y")))
            if not following:
                break
            frontier = following
        return None, None

    chains, broken = [], []
    for chain in range(CORE_CHAINS + RING_CHAINS):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        members, end = [], None
        for _ in range(len(flops) + 1):
            flop, end = following_flop(net)
            if flop is None:
                break
            members.append(flop)
            net = index.get((flop, "QN"))
        if end != f"scan_out[{chain}]" or not members:
            broken.append(f"{chain} ({len(members)} flops, ends at {end})")
            continue
        chains.append((chain, members, {clock_port(flop) for flop in members}))
    return chains, broken


def check_scan(report, design, cells, stage):
    components = design["components"]
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in components.items() if re.match(r"DFFHQN", c["master"])]
    report.item("scan/swap", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops left")
    if stage not in ("placed", "eco"):
        return
    chains, broken = trace_chains(design, cells)
    covered = set()
    for _, members, _ in chains:
        covered |= set(members)
    core = [c for c in chains if c[2] == {"clk"}]
    ring = [c for c in chains if c[2] == {"ring_clk"}]
    report.item("scan/chains", not broken and len(core) == CORE_CHAINS and len(ring) == RING_CHAINS,
                f"{len(core)} chains on clk, {len(ring)} on ring_clk"
                + (f"; broken: {', '.join(broken)}" if broken else ""))
    lengths = [len(members) for _, members, _ in core]
    report.item("scan/balance", bool(lengths) and max(lengths) - min(lengths) <= 2,
                f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    report.item("scan/coverage", covered == flops, f"{len(covered)} of {len(flops)} scan flops on a chain")


# The ECO against its base

ECO_PORTS = ("cam2", "cam3")
ECO_CHANGE_LIMIT = 5.0


def north_edge_pin(pin, box, notch_x):
    x1, y1, x2, y2 = pin["box"]
    return y2 >= box[3] - 1e-6 and pin["layer"] in HORIZONTAL_LAYERS and box[0] <= x1 and x2 <= notch_x


def check_eco_pins(report, design, base):
    box, (notch_x, _) = outline(design["die"])
    moved = sorted(name for name in design["pins"] if pin_group(name) in ECO_PORTS)
    off = [name for name in moved if "box" not in design["pins"][name]
           or not north_edge_pin(design["pins"][name], box, notch_x)]
    report.item("eco/pins", bool(moved) and not off,
                f"{len(moved) - len(off)} of {len(moved)} cam2 and cam3 pins on the north edge west of the notch on M5 or M7"
                + (f" (first off: {off[0]})" if off else ""))

    # The base's order along the west edge, south to north, becomes the
    # order along the north edge, west to east.
    placed = [name for name in moved if "box" in design["pins"][name] and "box" in base["pins"].get(name, {})]
    before = sorted(placed, key=lambda name: base["pins"][name]["box"][1])
    after = sorted(placed, key=lambda name: design["pins"][name]["box"][0])
    first = next((a for a, b in zip(before, after) if a != b), None)
    report.item("eco/order", before == after, "the base's pin order kept along the north edge"
                + (f" (first out of order: {first})" if first else ""))

    others = []
    for name, pin in sorted(design["pins"].items()):
        if pin_group(name) in ECO_PORTS or pin["use"] in ("POWER", "GROUND"):
            continue
        old = base["pins"].get(name)
        if old is None or old.get("layer") != pin.get("layer") or old.get("box") != pin.get("box"):
            others.append(name)
    report.item("eco/others", not others, f"{len(others)} other pins moved or changed"
                + (f" (first {others[0]})" if others else ""))


def check_eco_changes(report, design, base):
    def logic(components):
        return {name: c for name, c in components.items() if not PHYSICAL.match(c["master"])}
    before, after = logic(base["components"]), logic(design["components"])
    added = [name for name in after if name not in before]
    moved = [name for name in after if name in before and "x" in after[name]
             and (after[name]["x"], after[name]["y"]) != (before[name].get("x"), before[name].get("y"))]
    removed = [name for name in before if name not in after]
    resized = [name for name in after if name in before and name not in moved
               and after[name]["master"] != before[name]["master"]]
    share = 100 * (len(added) + len(moved)) / len(before) if before else 100
    report.item("eco/changes", share <= ECO_CHANGE_LIMIT,
                f"{len(added)} cells added and {len(moved)} moved, {share:.2f}% of the base's {len(before)}, "
                f"limit {ECO_CHANGE_LIMIT:g}% ({len(resized)} resized in place, {len(removed)} removed)")


def check_metal_only(report, design, base):
    """A metal-only revision: every pin and every cell, fill too, as in its start."""
    pins = [name for name, pin in design["pins"].items() if base["pins"].get(name) != pin]
    pins += [name for name in base["pins"] if name not in design["pins"]]
    report.item("metal/pins", not pins, f"{len(pins)} pins differ from the start"
                + (f" (first {sorted(pins)[0]})" if pins else ""))
    before, after = base["components"], design["components"]
    differ = [name for name in set(before) | set(after) if before.get(name) != after.get(name)]
    report.item("metal/cells", bool(after) and not differ,
                f"{len(differ)} of {len(before)} cells added, removed, moved or resized"
                + (f" (first {sorted(differ)[0]})" if differ else ""))


def check_eco_chains(report, design, base, cells):
    after, broken = trace_chains(design, cells)
    before, _ = trace_chains(base, cells)
    order = {chain: members for chain, members, _ in before}
    changed = [str(chain) for chain, members, _ in after if order.get(chain) != members]
    report.item("eco/chains", not broken and bool(after) and not changed and len(after) == len(before),
                f"{len(after)} scan chains in the base's order"
                + (f"; changed: {', '.join(changed)}" if changed else "")
                + (f"; broken: {', '.join(broken)}" if broken else ""))


def propose_outline(netlist, cells):
    """Die and core of the L for a netlist at the target utilization."""
    text = open(netlist).read()
    logic = macros = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        if master not in cells:
            continue
        if master == MACRO:
            macros += scan_area(master, cells)
        elif not PHYSICAL.match(master):
            logic += scan_area(master, cells)
    wanted = (logic + macros) / (TARGET_UTILIZATION / 100)
    # core L = (D - 2m)^2 - (D/2)^2, with D on a 0.54 um step
    best = None
    for steps in range(100, 1000):
        die = steps * 2 * ROW_UM
        core = (die - 2 * CORE_MARGIN_UM) ** 2 - (die / 2) ** 2
        if best is None or abs(core - wanted) < abs(best[1] - wanted):
            best = (die, core)
    die, core = best
    half, m = die / 2, CORE_MARGIN_UM
    print(f"cells {logic:.1f} um2 with scan flops, macros {macros:.1f} um2, L wanted {wanted:.1f} um2")
    print(f"die {die:.2f} um square, core L {core:.1f} um2, utilization {100 * (logic + macros) / core:.2f}%")
    print("export DIE_AREA = " + " ".join(f"{v:g}" for v in (0, 0, die, 0, die, half, half, half, half, die, 0, die)))
    print("export CORE_AREA = " + " ".join(f"{round(v, 3):g}" for v in
                                             (m, m, die - m, m, die - m, half - m, half - m, half - m, half - m, die - m, m, die - m)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=("floorplan", "placed", "outline", "eco", "metal"),
                        help="floorplan: utilization held to 52%%; placed: scan chains too; outline: sizes the L for a netlist; "
                             "eco: the ECO's DEF against the base's (--base); metal: a metal-only revision against its start (--base)")
    parser.add_argument("file", help="the DEF, or for outline the synthesized netlist")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--base", help="for eco and metal: the routed DEF that the change starts from")
    parser.add_argument("--only", default="", help="comma-separated checks: utilization, outline, notch, macros, keepouts, pins, layers, thresholds, scan, eco")
    args = parser.parse_args()
    cells = read_lef(CELL_LEFS + [MACRO_LEF])
    if args.stage == "outline":
        propose_outline(args.file, cells)
        return 0
    settings = read_config(args.config)
    design = read_def(args.file)
    report = Report(set(filter(None, args.only.split(","))))
    if report.wants("utilization"):
        check_utilization(report, design, cells, settings, args.stage)
    if report.wants("outline"):
        check_outline(report, design, settings)
    if report.wants("notch"):
        check_notch(report, design, cells)
    if report.wants("macros"):
        check_macros(report, design, cells, settings)
    if report.wants("keepouts"):
        check_keepouts(report, design, cells)
    if args.stage == "eco":
        if not args.base:
            parser.error("eco needs --base")
        base = read_def(args.base)
        if report.wants("eco"):
            check_eco_pins(report, design, base)
            check_eco_changes(report, design, base)
            check_eco_chains(report, design, base, cells)
    elif args.stage == "metal":
        if not args.base:
            parser.error("metal needs --base")
        base = read_def(args.base)
        if report.wants("eco"):
            check_metal_only(report, design, base)
            check_eco_chains(report, design, base, cells)
    elif report.wants("pins"):
        check_pins(report, design)
    if report.wants("layers"):
        check_layers(report, settings)
    if report.wants("thresholds"):
        check_thresholds(report, design)
    if report.wants("scan"):
        check_scan(report, design, cells, args.stage)
    print(f"floorplan check {'FAILED: ' + ', '.join(report.failed) if report.failed else 'passed'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
