#!/usr/bin/env python3
"""Derive the block outline and the supply bump positions from the synthesized netlist.

The standard-cell area is counted as it stands after the scan swap (every DFFHQN outside
the synchronizers becomes the SDFH of the same drive), plus the macros, at the starting
utilization and aspect ratio of flow/config.mk.
"""

import argparse
import fnmatch
import json
import math
import os
import re
import sys

ROW_GRID = 2.16
COLUMN_GRID = 0.432
BANK_HEIGHT = 84.0
BANK_ROW_GAP = 2.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def kit_lefs(path):
    with open(path) as kit:
        text = kit.read()
    lefs = []
    for name in ("cell_lefs", "macro_lefs"):
        match = re.search(r"^set kit\(%s\) \{(.*)\}$" % name, text, re.M)
        if not match:
            sys.exit("floorplan.py: no kit(%s) in %s" % (name, path))
        lefs += match.group(1).split()
    return lefs


def netlist_instances(path, masters):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    instances = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def scan_master(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        return "SDFHx%s_ASAP7_75t_%s" % match.groups()
    return master


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def bump_sites(length, pitch, pad):
    # half-pitch sites centred on the side, each pad fully inside the die
    half = pitch / 2
    count = int(math.floor((length - pad) / half))
    origin = round((length - count * half) / 2, 3)
    return origin, [round(origin + half * k, 3) for k in range(count + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    parser.add_argument("--utilization", type=float, required=True, help="start utilization in percent")
    parser.add_argument("--out", required=True, help="folder for the outline files and power_sources.toml")
    parser.add_argument("--frozen", help="outline fixed at RTL freeze, used in place of the derived one")
    args = parser.parse_args()

    utilization = args.utilization / 100
    aspect = float(os.environ["CORE_ASPECT_RATIO"])
    margin = float(os.environ["CORE_MARGIN"])
    bump_pitch = float(os.environ["BUMP_PITCH"])
    bump_pad = float(os.environ["BUMP_PAD"])
    excluded = os.environ["SCAN_EXCLUDE"].split()

    sizes = lef_sizes(kit_lefs(args.kit))
    instances = netlist_instances(args.netlist, sizes)
    if not instances:
        sys.exit("floorplan.py: no cells of the LEF libraries found in %s" % args.netlist)

    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    swapped = 0
    for master, name in instances:
        if master.startswith("fake"):
            width, height = sizes[master]
            macro_area += width * height
            continue
        if master.startswith("DFF"):
            flops += 1
            if master.startswith("DFFHQN") and not any(fnmatch.fnmatchcase(name, p) for p in excluded):
                master = scan_master(master)
                swapped += 1
        width, height = sizes[master]
        cell_area += width * height

    core_area = (cell_area + macro_area) / utilization
    # the height to the nearest row-and-track step, then the width to the aspect ratio
    core_height = round(round(math.sqrt(core_area * aspect) / ROW_GRID) * ROW_GRID, 4)
    core_width = round(round(core_height / aspect / COLUMN_GRID) * COLUMN_GRID, 4)
    if args.frozen:
        with open(args.frozen) as stream:
            frozen = json.load(stream)
        core_width = frozen["core_width_um"]
        core_height = frozen["core_height_um"]
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)
    arrangement = "two_rows" if core_height >= 2 * BANK_HEIGHT + BANK_ROW_GAP else "one_row"

    x_origin, x_sites = bump_sites(die_width, bump_pitch, bump_pad)
    y_origin, y_sites = bump_sites(die_height, bump_pitch, bump_pad)
    bumps = {"VDD": [], "VSS": []}
    for i, x in enumerate(x_sites):
        for j, y in enumerate(y_sites):
            bumps["VDD" if (i + j) % 2 == 0 else "VSS"].append((x, y))

    os.makedirs(args.out, exist_ok=True)
    summary = {
        "netlist": args.netlist,
        "cells": len(instances),
        "flops": flops,
        "scan_flops": swapped,
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization": utilization,
        "core_width_um": core_width,
        "core_height_um": core_height,
        "aspect": round(core_width / core_height, 4),
        "start_utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "arrangement": arrangement,
        "bump_origin": [x_origin, y_origin],
        "bumps": bumps,
    }
    with open(os.path.join(args.out, "outline.json"), "w") as out:
        json.dump(summary, out, indent=1)

    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write("# generated by flow/floorplan.py from %s\n" % args.netlist)
        out.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (die_width, die_height))
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n"
                  % (margin, margin, margin + core_width, margin + core_height))
        out.write("export BUMP_ORIGIN = %.3f %.3f\n" % (x_origin, y_origin))

    with open(os.path.join(args.out, "outline.tcl"), "w") as out:
        out.write("# generated by flow/floorplan.py from %s\n" % args.netlist)
        out.write("set ::env(DIE_AREA) {0 0 %.3f %.3f}\n" % (die_width, die_height))
        out.write("set ::env(CORE_AREA) {%.3f %.3f %.3f %.3f}\n"
                  % (margin, margin, margin + core_width, margin + core_height))
        out.write("set ::env(BUMP_ORIGIN) {%.3f %.3f}\n" % (x_origin, y_origin))

    # feed points on the M9 straps of the bump's own net under its pad
    strap_pitch = float(os.environ["PDN_MESH_PITCH"])
    strap_width = float(os.environ["PDN_MESH_WIDTH"])
    reach = bump_pad / 2 - strap_width / 2
    steps = [-reach, -reach / 2, 0.0, reach / 2, reach]
    with open(os.path.join(args.out, "power_sources.toml"), "w") as out:
        out.write("# generated by flow/floorplan.py: supply bumps at %g um pitch a rail, %g um pads\n"
                  % (bump_pitch, bump_pad))
        out.write("[power.sources]\n")
        for net, shift in (("VDD", 0.0), ("VSS", strap_pitch / 2)):
            # straps as the grid lays them: the first of VDD within a pitch of the core edge
            first_strap = margin + (x_origin - margin) % strap_pitch + shift
            points = []
            for x, y in bumps[net]:
                low = max(math.ceil((x - reach - first_strap) / strap_pitch - 1e-9), 0)
                high = math.floor((x + reach - first_strap) / strap_pitch + 1e-9)
                straps = [first_strap + k * strap_pitch for k in range(low, high + 1)]
                straps = [strap for strap in straps if strap + strap_width / 2 <= margin + core_width]
                if not straps:
                    sys.exit("floorplan.py: no %s strap under the bump at (%.3f, %.3f)" % (net, x, y))
                for strap in straps:
                    points += ['["M9", %.3f, %.3f]' % (strap, min(max(y + step, margin), margin + core_height))
                               for step in steps]
            out.write("%s = [\n  %s,\n]\n" % (net, ",\n  ".join(points)))

    print("floorplan.py: %d cells (%d flops, %d to scan), %.0f um2 of cells and %.0f um2 of macros"
          % (len(instances), flops, swapped, cell_area, macro_area))
    print("floorplan.py: core %.3f x %.3f um (%s), start utilization %.1f%%, %d + %d bumps"
          % (core_width, core_height, arrangement, 100 * summary["start_utilization"],
             len(bumps["VDD"]), len(bumps["VSS"])))


if __name__ == "__main__":
    main()
