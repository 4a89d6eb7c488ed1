#!/usr/bin/env python3
"""Record of the metal-only change: the spares used and how far they drive, the new wiring of
each changed net by layer, and the GDS layers on which the revision differs from its base."""

import argparse
import csv
import re
import sys
from collections import defaultdict

import klayout.db as db

LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
          18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             text, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", body, re.M | re.S):
        nets[match.group(1).replace("\\", "")] = match.group(2)
    return units, places, nets


def terms(block):
    head = block.split("+ ROUTED")[0]
    return [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


def wire_length(block, units):
    """Length of each layer's segments in um, and the vias by name."""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    if "+ ROUTED" not in block:
        return lengths, vias
    for path in re.split(r"\+ ROUTED|\bNEW\b", block.split("+ ROUTED", 1)[1]):
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
        via = re.search(r"\)\s+(\w*VIA\w*|via\w+)\s*$", path.strip())
        if via:
            vias[via.group(1)] += 1
    return lengths, vias


def gds_layers(base_path, revision_path):
    """Layers whose wiring and vias in the top cell differ, with the area of the difference."""
    regions = []
    layouts = []
    for path in (base_path, revision_path):
        layout = db.Layout()
        layouts.append(layout)
        layout.read(path)
        top = layout.top_cell()
        keep = [cell.cell_index() for cell in layout.each_cell()
                if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA")]
        by_layer = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != 0 or info.layer not in LAYERS:
                continue
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(keep)
            by_layer[LAYERS[info.layer]] = db.Region(shapes)
        instances = sorted((instance.cell.name, str(instance.trans)) for instance in top.each_inst()
                           if not instance.cell.name.startswith("VIA"))
        regions.append((by_layer, instances))
    (base, base_cells), (revision, revision_cells) = regions
    differ = {}
    for layer in sorted(set(base) | set(revision), key=lambda name: (name[0], int(name[1:]))):
        xor = base.get(layer, db.Region()) ^ revision.get(layer, db.Region())
        if not xor.is_empty():
            differ[layer] = xor.area() * layouts[0].dbu ** 2
    return differ, base_cells == revision_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--nets", required=True, help="the route list of the edit")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--final", required=True, help="DEF of the revision")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    units, places, nets = read_def(args.final)
    _, _, routed = read_def(args.routed)
    net_of = {}
    for name, block in nets.items():
        for term in terms(block):
            net_of[term] = name

    print("spares used")
    print(f"{'instance':24} {'group':>5} {'cell':22} {'drives':44} {'um':>6}  function")
    for row in csv.DictReader(open(args.spares)):
        name = row["instance"]
        output = net_of.get((name, "Y"))
        if output is None:
            sys.exit(f"report: {name} drives no net")
        x, y = places[name]
        for inst, pin in terms(nets[output]):
            if inst == name:
                continue
            lx, ly = places[inst]
            print(f"{name:24} {row['group']:>5} {row['cell']:22} {inst + '/' + pin:44} "
                  f"{abs(lx - x) + abs(ly - y):6.1f}  {row['function']}")

    print("\nnew wiring by net (um; branches count their new wiring only)")
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    print(f"{'net':22} {'kind':7} " + " ".join(f"{layer:>7}" for layer in layers) + f" {'vias':>5}")
    totals = defaultdict(float)
    for line in open(args.nets):
        kind, name = line.split()[:2]
        lengths, vias = wire_length(routed[name], units)
        for layer, length in lengths.items():
            totals[layer] += length
        print(f"{name:22} {kind:7} " + " ".join(f"{lengths.get(layer, 0.0):7.1f}" for layer in layers)
              + f" {sum(vias.values()):5d}")
    print(f"{'all':22} {'':7} " + " ".join(f"{totals.get(layer, 0.0):7.1f}" for layer in layers))

    differ, same_cells = gds_layers(args.base_gds, args.gds)
    print("\nGDS layers that differ from the base (area of the difference, um2): "
          + (", ".join(f"{layer} {area:.3f}" for layer, area in differ.items()) or "none"))
    print("cell instances and their placement: " + ("the same" if same_cells else "DIFFERENT"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
