#!/usr/bin/env python3
"""Sign-off's power at full load, summed by share, by cell class and by unit.

Reads the power check's report.json and power/instances.tsv. Standard-cell power is every
instance but the SRAM macros, whose stated power sign-off adds on top of Liberty's.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from core_period import PeriodError, check_period, core_period_ns  # noqa: E402

SHARES = ("clock", "sequential", "combinational", "internal", "switching", "leakage", "macro")
MACROS = ("fakeram", "fakeregfile")
CLASSES = ("tree buffers", "clock gates", "registers, internal", "registers, switching",
           "repair buffers", "hold buffers", "logic", "spares")


class CheckError(Exception):
    pass


def cell_class(instance, cell):
    if cell.startswith(MACROS):
        return "macros"
    if instance.startswith("spare_"):
        return "spares"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(clkbuf|clkload|macro_clk|clock_trim)", instance):
        return "tree buffers"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(rebuffer|load_slew|input|output|scan_|wire|split|max_length|fanout)", instance):
        return "repair buffers"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    return "logic"


def unit_of(instance):
    name = instance.lstrip("\\")
    if "." not in name:
        return "top level"
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", first)


def register_group(instance):
    name = instance.lstrip("\\").split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def clock_units(netlist):
    """The unit of most registers behind each tree buffer that drives registers."""
    instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*)$")
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    drivers = {}
    clock_sinks = collections.defaultdict(collections.Counter)
    current = None
    text = []
    for line in pathlib.Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and current is None:
            current = (match.group(1), match.group(2).lstrip("\\"))
            text = [match.group(3)]
            line = ""
        if current is None:
            continue
        text.append(line)
        if " ".join(text).strip().endswith(");"):
            cell, name = current
            pins = dict(pin.findall(" ".join(text)))
            if re.match(r"^(clkbuf|clkload|macro_clk|clock_trim)", name) and "Y" in pins:
                drivers[pins["Y"].strip()] = name
            elif cell.startswith(("SDF", "DFF")) and "CLK" in pins:
                clock_sinks[pins["CLK"].strip()][unit_of(name)] += 1
            current = None
    units = {}
    for net, buffer in drivers.items():
        if clock_sinks[net]:
            units[buffer] = clock_sinks[net].most_common(1)[0][0]
    if not units:
        raise CheckError(f"{netlist}: no tree buffer drives a register")
    return units


def run_period(run, figures):
    """The clk_core period of a sign-off run, in ns. A run of the power check alone reports no
    period figure, so its constraints of the power mode are read instead."""
    if "period_clk_core_ns" in figures:
        return float(figures["period_clk_core_ns"])
    sdc = run / "power" / "mode.sdc"
    if not sdc.is_file():
        raise CheckError(f"{run}: no figure period_clk_core_ns and no {sdc}")
    periods = re.findall(r"^create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)", sdc.read_text(), re.M)
    if len(periods) != 1:
        raise CheckError(f"{sdc}: {len(periods)} periods of clk_core, one expected")
    return float(periods[0])


def read(run, netlist, design_period):
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    message = check_period(f"sign-off run {run}", run_period(run, figures), design_period)
    if message:
        raise CheckError(message)
    for share in ("power",) + SHARES:
        if f"{share}_power_mw" not in figures and share != "power":
            raise CheckError(f"{run}/report.json: no figure {share}_power_mw")
    if "power_mw" not in figures:
        raise CheckError(f"{run}/report.json: no figure power_mw")
    table = run / "power" / "instances.tsv"
    rows = table.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CheckError(f"{table}: unexpected header")
    by_class = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_group = collections.defaultdict(float)
    leaves = clock_units(netlist)
    counts = collections.Counter()
    for number, row in enumerate(rows[1:], 2):
        words = row.split("\t")
        if len(words) != 6:
            raise CheckError(f"{table}:{number}: cannot parse {row!r}")
        instance, cell = words[0], words[1]
        internal, switching, leakage, total = (float(word) * 1000 for word in words[2:])
        kind = cell_class(instance, cell)
        if kind in ("macros", "fill"):
            continue
        counts[kind] += 1
        if kind == "registers":
            by_class["registers, internal"] += internal + leakage
            by_class["registers, switching"] += switching
            by_unit[unit_of(instance)]["registers"] += total
            by_group[register_group(instance)] += total
        elif kind == "tree buffers":
            by_class[kind] += total
            by_unit[leaves.get(instance, "clock trunk")][kind] += total
        else:
            by_class[kind] += total
            by_unit[unit_of(instance)][kind] += total
    return figures, by_class, by_unit, by_group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=RUN=NETLIST: a sign-off run with the power check, and its netlist")
    parser.add_argument("--design-file", required=True, help="design file of the speed grade that every run judged")
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=20, help="register groups listed")
    args = parser.parse_args()

    design_period = core_period_ns(args.design_file)
    runs = []
    for item in args.runs:
        parts = item.split("=")
        if len(parts) != 3:
            raise CheckError(f"{item}: give NAME=RUN=NETLIST")
        runs.append((parts[0], read(pathlib.Path(parts[1]), parts[2], design_period)))

    lines = []
    names = [name for name, _ in runs]
    lines.append("share (mW)\t" + "\t".join(names))
    for share in ("power",) + SHARES:
        key = "power_mw" if share == "power" else f"{share}_power_mw"
        lines.append(f"{share}\t" + "\t".join(f"{data[0][key]:.3f}" for _, data in runs))
    lines.append("standard cells\t" + "\t".join(
        f"{data[0]['power_mw'] - data[0]['macro_power_mw']:.3f}" for _, data in runs))
    lines.append("")
    lines.append("cell class (mW)\t" + "\t".join(names))
    for kind in CLASSES:
        lines.append(f"{kind}\t" + "\t".join(f"{data[1][kind]:.3f}" for _, data in runs))
    lines.append("sum\t" + "\t".join(f"{sum(data[1].values()):.3f}" for _, data in runs))
    lines.append("")
    units = sorted({unit for _, data in runs for unit in data[2]},
                   key=lambda unit: -sum(runs[0][1][2][unit].values()))
    lines.append("unit (mW)\t" + "\t".join(names))
    for unit in units:
        lines.append(f"{unit}\t" + "\t".join(f"{sum(data[2][unit].values()):.3f}" for _, data in runs))
    lines.append("")
    lines.append(f"unit and class (mW, {names[-1]})\t" + "\t".join(("registers",) + CLASSES[:2] + CLASSES[4:]))
    last = runs[-1][1][2]
    for unit in units:
        cells = [last[unit]["registers"]] + [last[unit][kind] for kind in CLASSES[:2] + CLASSES[4:]]
        lines.append(f"{unit}\t" + "\t".join(f"{value:.3f}" for value in cells))
    lines.append("")
    groups = sorted({group for _, data in runs for group in data[3]},
                    key=lambda group: -max(data[3][group] for _, data in runs))
    lines.append("register group (mW)\t" + "\t".join(names))
    for group in groups[:args.groups]:
        lines.append(f"{group}\t" + "\t".join(f"{data[3][group]:.3f}" for _, data in runs))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (CheckError, PeriodError, OSError, ValueError, KeyError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)
