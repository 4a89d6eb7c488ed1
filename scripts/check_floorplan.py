#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the block."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

PIN_SIDES = [
    ("axi_*", "west", "M4"),
    ("tri_*", "east", "M4"),
    ("job_*", "south", "M5"),
    ("ring_*", "south", "M5"),
    ("clk_*", "south", "M5"),
    ("rst_*", "south", "M5"),
    ("scan_*", "north", "M5"),
    ("test_mode", "north", "M5"),
]
BANK = "fakeram_256x128"
BUFFER = "fakeregfile_128x64"
MIN_CHANNEL = 14.0
SITE_GRID = 0.054
TRACK_GRID = 0.048
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.005
HEIGHT_GRID = 2.16
PLACED_GROWTH = 0.10


class Checks:
    def __init__(self, pending=None):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending or {}
        self.seen = set()

    # an item listed in the pending list as check-floorplan.ITEM is still run and printed, and
    # its miss is open rather than failed; a listed item that passes fails, since its row must go
    def item(self, name, ok, detail):
        listed = name in self.pending
        self.seen.add(name)
        if ok and listed:
            print("FAIL %s: %s; it passes, so its pending row must be removed" % (name, detail))
            self.failed += 1
        elif ok:
            print("PASS %s: %s" % (name, detail))
            self.passed += 1
        elif listed:
            print("OPEN %s: %s (pending: %s)" % (name, detail, self.pending[name]))
            self.open += 1
        else:
            print("FAIL %s: %s" % (name, detail))
            self.failed += 1


def read_pending(path):
    pending = {}
    if path:
        with open(path) as stream:
            for line in stream:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("check-floorplan."):
                    pending[fields[0].split(".", 1)[1]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_kit_lefs(path):
    with open(path) as kit:
        text = kit.read()
    lefs = []
    for name in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(r"^set kit\(%s\) \{(.*)\}$" % name, text, re.M)
        if not match:
            raise SystemExit("check_floorplan: no kit(%s) in %s" % (name, path))
        lefs += match.group(1).split()
    return lefs


def read_lefs(paths):
    """Sizes, pin directions and, for blocks, the mean x of the signal pins."""
    masters = {}
    layers = []
    for path in paths:
        master = pin = None
        in_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    in_layer = words[1]
                    continue
                if in_layer and words[0] == "TYPE" and words[1].rstrip(";") == "ROUTING":
                    layers.append(in_layer)
                if words[0] == "END" and len(words) > 1 and words[1] == in_layer:
                    in_layer = None
                if words[0] == "MACRO":
                    master = {"name": words[1], "pins": {}, "pin_x": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "CLASS":
                    master["class"] = " ".join(w.rstrip(";") for w in words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1].rstrip(";")
                elif pin and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1].rstrip(";")
                elif pin and words[0] == "RECT" and master["pins"][pin]["use"] == "SIGNAL":
                    master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
    return masters, layers


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units) for x, y in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else None,
            "special": "+ SPECIAL" in statement,
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        }
    nets = {}
    routed_layers = defaultdict(set)
    for statement in statements(text, "NETS"):
        words = statement.split()
        name = words[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            routed_layers[layer].add(name)
    special_layers = defaultdict(set)
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            special_layers[name].add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special_layers": special_layers}


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, masters):
    """Side of a block that its signal pins face once placed."""
    master = masters[component["master"]]
    width = master["size"][0]
    west = sum(master["pin_x"]) / len(master["pin_x"]) < width / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(checks, layout, outline, settings, masters):
    target = float(settings["START_UTILIZATION"]) / 100
    aspect = 1 / float(settings["CORE_ASPECT_RATIO"])
    xs = [x for x, _ in layout["rows"]]
    ys = [y for _, y in layout["rows"]]
    core_width = outline["core_width_um"]
    core_height = outline["core_height_um"]
    margin = float(settings["CORE_MARGIN"])
    die = layout["die"]
    checks.item("outline", abs(die[2] - die[0] - core_width - 2 * margin) < 1e-3
                and abs(die[3] - die[1] - core_height - 2 * margin) < 1e-3,
                "die %.3f x %.3f um around a core of %.3f x %.3f um"
                % (die[2] - die[0], die[3] - die[1], core_width, core_height))
    checks.item("aspect_ratio", abs(core_width / core_height - aspect) <= ASPECT_TOLERANCE * aspect,
                "core %.4f:1 against %.2f:1" % (core_width / core_height, aspect))
    start = outline["start_utilization"]
    # the height moves in steps of one row-and-track grid, and the width follows the aspect ratio
    grid_step = target * 2 * HEIGHT_GRID / core_height
    checks.item("start_utilization", abs(start - target) <= max(UTILIZATION_TOLERANCE, grid_step / 2),
                "%.1f%% of the core from %.0f um2 of cells after the scan swap and %.0f um2 of macros, "
                "against %.0f%%" % (100 * start, outline["cell_area_um2"], outline["macro_area_um2"], 100 * target))
    # filler cells of a finished layout take the free sites, so they count as free
    area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None or component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = master["size"]
        area += width * height
    placed = area / (core_width * core_height)
    checks.item("placed_utilization", target - UTILIZATION_TOLERANCE <= placed <= target + PLACED_GROWTH,
                "%.1f%% of the core with taps, buffers and macros, allowed %.0f%% to %.0f%%"
                % (100 * placed, 100 * target, 100 * (target + PLACED_GROWTH)))
    if xs and ys:
        return (margin, margin, margin + core_width, margin + core_height)
    return None


def check_macros(checks, layout, settings, masters, core):
    components = layout["components"]
    macros = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    banks = {n: c for n, c in macros.items() if c["master"] == BANK}
    buffers = {n: c for n, c in macros.items() if c["master"] == BUFFER}
    checks.item("macro_count", len(banks) == 8 and len(buffers) == 8,
                "%d banks and %d stream buffers" % (len(banks), len(buffers)))
    boxes = {name: box(c, masters) for name, c in macros.items() if c["x"] is not None}
    faults = []
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            faults.append("%s outside the core" % name)
        if not on_grid(x0, SITE_GRID) or not on_grid(y0, TRACK_GRID):
            faults.append("%s off the grid at (%.3f, %.3f)" % (name, x0, y0))
        if macros[name]["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append("%s is %s" % (name, macros[name]["status"]))
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append("%s overlaps %s" % (first, second))
    checks.item("macros_legal", not faults and len(boxes) == len(macros),
                "; ".join(faults[:5]) or "%d macros inside the core, fixed, on the grid, apart" % len(boxes))

    # no cell inside a macro's halo
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    intruders = []
    for name, component in components.items():
        if name in macros or component["x"] is None or component["master"] not in masters:
            continue
        cell = box(component, masters)
        for macro, (x0, y0, x1, y1) in boxes.items():
            if overlaps(cell, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)):
                intruders.append("%s in the keep-out of %s" % (name, macro))
                break
    checks.item("macro_keepouts", not intruders,
                "; ".join(intruders[:5]) or "no cell within %.2f x %.2f um of a macro" % (halo_x, halo_y))

    # mirrored pairs, each pin edge across a channel from its partner's
    def facing(group, label):
        faults = []
        for name, component in group.items():
            if component["orient"] not in ("N", "FN"):
                faults.append("%s is %s, not R0 or MY" % (name, component["orient"]))
                continue
            side = pin_side(component, masters)
            x0, y0, x1, y1 = boxes[name]
            partner = None
            gap = None
            for other, (u0, v0, u1, v1) in boxes.items():
                if other == name or v1 <= y0 or v0 >= y1:
                    continue
                distance = u0 - x1 if side == "east" else x0 - u1
                if distance >= -1e-6 and (gap is None or distance < gap):
                    partner, gap = other, distance
            if partner is None:
                faults.append("%s faces no macro" % name)
            elif partner not in group or pin_side(group[partner], masters) == side:
                faults.append("%s faces %s, not a mirrored partner" % (name, partner))
            elif gap < MIN_CHANNEL - 1e-6:
                faults.append("%s faces %s across %.2f um" % (name, partner, gap))
        checks.item("%s_orientation" % label, not faults,
                    "; ".join(faults[:5]) or "%d in mirrored pairs across channels of %.0f um or more"
                    % (len(group), MIN_CHANNEL))

    facing(banks, "bank")
    facing(buffers, "stream_buffer")
    flush = [n for n in banks if abs(boxes[n][3] - core[3]) > 1e-3 and abs(boxes[n][1] - core[1]) > 1e-3]
    checks.item("bank_rows", not flush,
                "not flush with the north or south core edge: %s" % ", ".join(flush[:5]) if flush
                else "every bank flush with the north or south core edge")


def check_pins(checks, layout):
    die = layout["die"]
    faults = []
    counted = 0
    for name, pin in layout["pins"].items():
        if pin["special"]:
            if pin["layer"] not in ("M8", "M9"):
                faults.append("supply pin %s on %s" % (name, pin["layer"]))
            continue
        bare = name.split("[")[0].split("\\")[0]
        rule = next((r for r in PIN_SIDES if re.fullmatch(r[0].replace("*", ".*"), bare)), None)
        if rule is None:
            faults.append("%s has no side" % name)
            continue
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        side = {abs(pin["x"] - die[0]) < 0.5: "west", abs(pin["x"] - die[2]) < 0.5: "east",
                abs(pin["y"] - die[1]) < 0.5: "south", abs(pin["y"] - die[3]) < 0.5: "north"}.get(True)
        if side != rule[1] or pin["layer"] != rule[2]:
            faults.append("%s on the %s edge on %s, not %s on %s" % (name, side, pin["layer"], rule[1], rule[2]))
        counted += 1
    checks.item("pins", not faults and counted > 0,
                "; ".join(faults[:5]) or "%d signal pins on their edges and layers" % counted)


def check_scan(checks, layout, settings, masters):
    components = layout["components"]
    nets = layout["nets"]
    pins = layout["pins"]
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    driver = {}
    loads = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            following = "CLK" if master.startswith("ICG") else "A"
            if not master.startswith(("ICG", "BUF", "INV", "CKINV", "HB")):
                return None
            net = net_of.get((source, following))
        return None

    # timing repair may drive a chain's end through a clock inverter (CKINVDC) as well
    def buffer_cell(inst):
        return re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"]) is not None

    def root_of(net):
        """Port or cell output behind a net, through buffers and inverters."""
        for _ in range(64):
            if net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN" or not buffer_cell(source):
                return driver[net]
            net = net_of.get((source, "A"))
        return None

    def tree(net):
        """Nets of the buffer tree that a net drives, itself first."""
        found = [net]
        for net in found:
            for inst, pin in loads[net]:
                if pin == "A" and buffer_cell(inst) and net_of.get((inst, "Y")):
                    found.append(net_of[(inst, "Y")])
        return found

    # spare flip-flops are counted apart: they sit on no chain and their SE is tied low
    flops = [n for n, c in components.items() if c["master"].startswith("SDFH") and not n.startswith("spare_")]
    spares = [n for n, c in components.items() if c["master"].startswith("SDFH") and n.startswith("spare_")]
    loose = [f for f in flops if root_of(net_of.get((f, "SE"))) != ("PIN", "scan_en")]
    checks.item("scan_enable", bool(flops) and not loose,
                "%d scan flops, SE of %s not from scan_en" % (len(flops), ", ".join(loose[:3])) if loose
                else "SE of all %d scan flops from scan_en, %d spare flops apart" % (len(flops), len(spares)))

    expected = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    end_nets = {}
    for index in range(expected):
        end_nets[index] = pins.get("scan_out[%d]" % index, {}).get("net")
    seen = set()
    lengths = []
    faults = []
    for index in range(expected):
        start = pins.get("scan_in[%d]" % index, {}).get("net")
        end = end_nets[index]
        if start is None or end is None:
            faults.append("chain %d has no scan_in or scan_out net" % index)
            continue
        net = start
        chain = []
        reached = False
        while True:
            nets_reached = tree(net)
            stage = [inst for n in nets_reached for inst, pin in loads[n] if pin == "SI"]
            reached = end in nets_reached
            if len(stage) != 1:
                if stage or not reached:
                    faults.append("chain %d forks or stops after %d flops" % (index, len(chain)))
                break
            inst = stage[0]
            if inst.startswith("spare_"):
                faults.append("chain %d runs through spare %s" % (index, inst))
            if inst in seen:
                faults.append("chain %d runs into %s twice" % (index, inst))
                break
            seen.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "QN"))
        if not chain or not reached:
            continue
        clocks = {clock_of(inst) for inst in chain}
        if len(clocks) != 1 or None in clocks:
            faults.append("chain %d mixes clocks %s" % (index, sorted(map(str, clocks))))
        if len(chain) > limit:
            faults.append("chain %d holds %d flops, over %d" % (index, len(chain), limit))
        if not components[chain[-1]]["master"].startswith("SDFH"):
            faults.append("chain %d ends on %s" % (index, chain[-1]))
        lengths.append(len(chain))
    missing = len(flops) - len(seen)
    if missing:
        faults.append("%d scan flops on no chain" % missing)
    extra = [p for p in pins if re.fullmatch(r"scan_in\[(\d+)\]", p) and int(p[8:-1]) >= expected]
    if extra:
        faults.append("%d scan inputs beyond %d chains" % (len(extra), expected))
    checks.item("scan_chains", not faults and len(lengths) == expected,
                "; ".join(faults[:5]) or "%d chains of %d to %d flops, one clock each"
                % (len(lengths), min(lengths), max(lengths)))


def check_scan_ends(checks, layout, settings, masters):
    components = layout["components"]
    pins = layout["pins"]
    reach = float(settings["SCAN_END_REACH_UM"])
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction == "OUTPUT":
                driver[net] = inst
            else:
                loads[net].append((inst, pin))

    def centre(inst):
        low_x, low_y, high_x, high_y = box(components[inst], masters)
        return ((low_x + high_x) / 2, (low_y + high_y) / 2)

    def is_buffer(inst):
        return components[inst]["master"].startswith(("BUF", "INV", "CKINV", "HB"))

    def walk_in(pin):
        """Cells from a scan input to the first flop: buffers, inverters, then the flop."""
        cells = []
        net = pins[pin]["net"]
        for _ in range(64):
            targets = loads.get(net, [])
            if len(targets) != 1:
                return cells, "%s fans out to %d pins" % (net, len(targets))
            inst, pin_name = targets[0]
            cells.append(inst)
            if components[inst]["master"].startswith("SDFH"):
                return cells, None if pin_name == "SI" else "%s reaches %s/%s" % (pin, inst, pin_name)
            if not is_buffer(inst):
                return cells, "%s passes %s" % (pin, components[inst]["master"])
            net = net_of.get((inst, "Y"))
        return cells, "%s: no flop after 64 cells" % pin

    def walk_out(pin):
        """Cells from a scan output back to the last flop."""
        cells = []
        net = pins[pin]["net"]
        for _ in range(64):
            inst = driver.get(net)
            if inst is None:
                return cells, "%s has no driver" % net
            cells.append(inst)
            if components[inst]["master"].startswith("SDFH"):
                return cells, None
            if not is_buffer(inst):
                return cells, "%s passes %s" % (pin, components[inst]["master"])
            net = net_of.get((inst, "A"))
        return cells, "%s: no flop after 64 cells" % pin

    faults = []
    longest = (0.0, None)
    chains = int(settings["SCAN_CHAINS"])
    for index in range(chains):
        for kind, walk in (("in", walk_in), ("out", walk_out)):
            pin = "scan_%s[%d]" % (kind, index)
            if pin not in pins or pins[pin]["x"] is None or pins[pin]["net"] is None:
                faults.append("%s is missing or not placed" % pin)
                continue
            cells, fault = walk(pin)
            if fault:
                faults.append(fault)
                continue
            points = [(pins[pin]["x"], pins[pin]["y"])] + [centre(inst) for inst in cells]
            for here, there, inst in zip(points, points[1:], cells):
                length = abs(here[0] - there[0]) + abs(here[1] - there[1])
                if length > longest[0]:
                    longest = (length, "%s at %s" % (pin, inst))
                if length > reach:
                    faults.append("%s: %.1f um to %s" % (pin, length, inst))
    checks.item("scan_ends", not faults,
                "; ".join(faults[:5]) or "%d scan pins each within %.0f um a piece of their chain's end flop, "
                "longest %.1f um (%s)" % (2 * chains, reach, longest[0], longest[1]))


def check_layers(checks, layout, settings, routing_layers):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    supply = settings["PDN_TOP_LAYERS"].split()
    checks.item("signal_layers_setting", low == "M2" and high == "M7",
                "signal routing %s to %s (pins on M1)" % (low, high))
    allowed = set(routing_layers[:routing_layers.index(high) + 1]) if high in routing_layers else set()
    above = {layer: nets for layer, nets in layout["routed_layers"].items() if layer not in allowed}
    checks.item("signal_wires", bool(allowed) and not above,
                "signal wires on %s" % ", ".join(sorted(above)) if above
                else "no signal wire above %s" % high)
    faults = []
    for net in ("VDD", "VSS"):
        layers = layout["special_layers"].get(net, set())
        for layer in supply:
            if layer not in layers:
                faults.append("%s has no %s straps" % (net, layer))
    checks.item("supply_layers", supply == ["M8", "M9"] and not faults,
                "; ".join(faults) or "VDD and VSS meshes on %s" % " and ".join(supply))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    parser.add_argument("--outline", required=True, help="outline.json of flow/floorplan.py")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pending", help="the project's list of open items")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters, routing_layers = read_lefs(read_kit_lefs(args.kit))
    with open(args.outline) as stream:
        outline = json.load(stream)
    layout = read_def(args.def_file)

    checks = Checks(read_pending(args.pending))
    core = check_outline(checks, layout, outline, settings, masters)
    if core is None:
        checks.item("rows", False, "the DEF has no rows")
    else:
        check_macros(checks, layout, settings, masters, core)
    check_pins(checks, layout)
    check_scan(checks, layout, settings, masters)
    check_scan_ends(checks, layout, settings, masters)
    check_layers(checks, layout, settings, routing_layers)
    for name in sorted(set(checks.pending) - checks.seen):
        print("FAIL %s: listed in the pending list, but no such item" % name)
        checks.failed += 1
    print("%d passed, %d open, %d failed" % (checks.passed, checks.open, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
