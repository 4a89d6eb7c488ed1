#!/usr/bin/env python3
"""Hold the spare-cell groups of a placed or routed DEF to the flow's spare settings."""

import argparse
import collections
import csv
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from check_floorplan import Checks, read_def, read_kit_lefs, read_lefs  # noqa: E402

PREFIX = "spare_"
NAME = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d{3})_(lo|hi)$")
CLOCK_PORT = "clk_core"


def read_settings(path):
    """Make assignments, with continued lines joined."""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def tie_level(master):
    return "hi" if re.match(r"(NOR|OAI)", master) else "lo"


def read_rows(path):
    rows = []
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count), float(step) / units))
    return rows


def reach(rows, boxes, row_height):
    """Largest Manhattan distance from a site's centre to the nearest group box."""
    boxes = np.array(boxes)
    worst = 0.0
    where = None
    for x, y, count, step in rows:
        xs = x + (np.arange(count) + 0.5) * step
        centre_y = y + row_height / 2
        dx = np.maximum(0, np.maximum(boxes[None, :, 0] - xs[:, None], xs[:, None] - boxes[None, :, 2]))
        dy = np.maximum(0, np.maximum(boxes[:, 1] - centre_y, centre_y - boxes[:, 3]))
        nearest = (dx + dy[None, :]).min(1)
        index = int(np.argmax(nearest))
        if nearest[index] > worst:
            worst = float(nearest[index])
            where = (float(xs[index]), centre_y)
    return worst, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", help="scan_chains.txt of the stitch")
    parser.add_argument("--used", help="CSV of the spares that a metal-only change uses (column instance)")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as stream:
            used = {row["instance"] for row in csv.DictReader(stream)}
        if not used:
            print("FAIL spare_used: %s lists no spare" % args.used)
            return 1

    settings = read_settings(args.config)
    cells = settings["SPARE_CELLS"].split()
    expected_groups = int(settings["SPARE_GROUPS"])
    limit = float(settings["SPARE_REACH_UM"])
    masters, _ = read_lefs(read_kit_lefs(args.kit))
    layout = read_def(args.def_file)
    components = layout["components"]
    nets = layout["nets"]
    checks = Checks()

    # groups by name
    groups = collections.defaultdict(dict)
    misnamed = []
    for name, component in components.items():
        if not name.startswith(PREFIX):
            continue
        match = NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        groups[int(match.group(1))][name] = component
    mix = collections.Counter(cells)
    wrong = []
    for index, members in sorted(groups.items()):
        found = collections.Counter(c["master"] for c in members.values())
        if found != mix:
            missing = mix - found
            extra = found - mix
            wrong.append("group %03d lacks %s, has %s over" % (index, dict(missing) or "nothing",
                                                              dict(extra) or "nothing"))
    spare_count = sum(len(members) for members in groups.values())
    checks.item("spare_groups", len(groups) == expected_groups and not wrong and not misnamed,
                "; ".join(([] if len(groups) == expected_groups else
                           ["%d groups, %d expected" % (len(groups), expected_groups)])
                          + wrong[:3] + (["names off the pattern: %s" % ", ".join(misnamed[:3])]
                                         if misnamed else []))
                or "%d groups of %d cells (%d spares), each %s"
                % (len(groups), len(cells), spare_count,
                   " ".join("%dx %s" % (n, c) for c, n in sorted(mix.items()))))

    loose = [n for members in groups.values() for n, c in members.items() if c["status"] != "FIXED"]
    checks.item("spare_fixed", spare_count > 0 and not loose,
                "not fixed: %s" % ", ".join(loose[:5]) if loose else "all %d spares fixed" % spare_count)

    # pins and nets of every spare
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        master = masters.get(components[inst]["master"])
        return master["pins"].get(pin, {}) if master else {}

    untied = []
    driving = []
    foreign = []
    flops = []
    still_tied = []
    for index, members in sorted(groups.items()):
        for name, component in sorted(members.items()):
            if name in used:
                tie_nets = {"spare_g%03d_lo" % index, "spare_g%03d_hi" % index}
                pins = [pin for (inst, pin), net in net_of.items() if inst == name and net not in tie_nets]
                if not pins:
                    still_tied.append(name)
                continue
            master = masters.get(component["master"])
            if master is None:
                untied.append("%s: no LEF for %s" % (name, component["master"]))
                continue
            is_tie = component["master"].startswith("TIE")
            is_flop = component["master"].startswith("SDF")
            if is_flop:
                flops.append(name)
            for pin, info in master["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if is_tie:
                        level = "hi" if component["master"].startswith("TIEHI") else "lo"
                        if net != "spare_g%03d_%s" % (index, level):
                            untied.append("%s/%s drives %s" % (name, pin, net))
                    elif net is not None and len(nets[net]) > 1:
                        driving.append("%s/%s drives %s" % (name, pin, net))
                    continue
                if is_flop and pin == "CLK":
                    continue
                level = "lo" if is_flop else tie_level(component["master"])
                if net != "spare_g%03d_%s" % (index, level):
                    untied.append("%s/%s on %s" % (name, pin, net or "no net"))
    for net, terms in nets.items():
        match = TIE_NET.match(net)
        if not match:
            if net.startswith(PREFIX):
                foreign.append("net %s off the pattern" % net)
            continue
        for inst, pin in terms:
            if inst == "PIN" or not inst.startswith("spare_g%s_" % match.group(1)):
                foreign.append("%s/%s on %s" % (inst, pin, net))
    checks.item("spare_tied", spare_count > 0 and not untied and not foreign,
                "; ".join((untied + foreign)[:5]) or
                "every input on its group's tie net, NOR and OAI inputs high, the rest low; "
                "tie nets reach their own group alone")
    checks.item("spare_outputs_open", spare_count > 0 and not driving,
                "; ".join(driving[:5]) or "no spare output drives a net")
    if args.used:
        unknown = sorted(used - set(components))
        checks.item("spare_used", not unknown and not still_tied,
                    "; ".join((["not in the layout: %s" % ", ".join(unknown[:5])] if unknown else [])
                              + (["listed but still tied: %s" % ", ".join(still_tied[:5])] if still_tied else []))
                    or "%d listed spares in use, left out of the checks above" % len(used))

    # flip-flops: the ungated root clock, scan enable and input tied low, on no chain
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif direction(inst, pin).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)

    def clock_root(net):
        for _ in range(64):
            if net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if not re.match(r"(BUF|INV|CKINV)", components[source]["master"]):
                return "%s (%s)" % (source, components[source]["master"])
            net = net_of.get((source, "A"))
        return None

    chained = set()
    if args.chains:
        with open(args.chains) as stream:
            chained = {line.strip() for line in stream if line.startswith("  ")}
    clock_faults = []
    for name in flops:
        root = clock_root(net_of.get((name, "CLK")))
        if root != CLOCK_PORT:
            clock_faults.append("%s clocked from %s" % (name, root))
        if name in chained:
            clock_faults.append("%s is on a scan chain" % name)
    checks.item("spare_flops", bool(flops) and not clock_faults,
                "; ".join(clock_faults[:5]) or
                "%d flip-flops on the ungated %s tree, D, SI and SE tied low, on no chain%s"
                % (len(flops), CLOCK_PORT, "" if args.chains else " (no chain file read)"))

    # reach from every row site
    rows = read_rows(args.def_file)
    row_height = 0.27
    boxes = []
    for members in groups.values():
        edges = []
        for component in members.values():
            width, height = masters[component["master"]]["size"]
            row_height = height
            edges.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        boxes.append((min(e[0] for e in edges), min(e[1] for e in edges),
                      max(e[2] for e in edges), max(e[3] for e in edges)))
    if not rows or not boxes:
        print("FIGURE spare_reach_um unknown")
        checks.item("spare_reach", False, "no rows or no groups in %s" % args.def_file)
    else:
        worst, where = reach(rows, boxes, row_height)
        print("FIGURE spare_reach_um %.1f" % worst)
        checks.item("spare_reach", worst <= limit,
                    "largest distance from a site to a group %.1f um, at (%.1f, %.1f), limit %.1f um"
                    % (worst, where[0], where[1], limit))
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
