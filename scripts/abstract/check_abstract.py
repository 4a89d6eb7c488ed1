#!/usr/bin/env python3
"""The block's Liberty timing view against flat timing of its ports, per interface and corner."""

import argparse
import collections
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty  # noqa: E402

INTERFACES = [("AXI read port", "axi_"), ("tile job", "job_"), ("triangle setup", "tri_"), ("ring", "ring_")]
QUANTITIES = [
    ("setup", "input setup", max),
    ("hold", "input hold", max),
    ("late", "output delay", max),
    ("early", "output delay, early", min),
]
ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}


class CheckError(Exception):
    pass


def interface_of(port):
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return None


# abstract

class Arc:
    def __init__(self, group, templates, scales):
        self.related = group.attribute("related_pin")
        self.type = group.attribute("timing_type", "combinational")
        self.early = group.attribute("sdf_cond") is not None
        self.line = group.line
        self.tables = {}
        for table in group.groups:
            if table.kind not in TABLES:
                raise CheckError(f"line {table.line}: unexpected {table.kind} in a timing group")
            self.tables[table.kind] = liberty.Table(table, templates, scales)


def read_abstract(path):
    library = liberty.read(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected the block alone")
    time = liberty.time_scale(library)
    capacitance = liberty.capacitance_scale(library)
    scales = {
        "related_pin_transition": time,
        "constrained_pin_transition": time,
        "input_net_transition": time,
        "total_output_net_capacitance": capacitance,
        "value": time,
    }
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    pins = {}

    def add(group, direction=None):
        name = group.args[0]
        pins[name] = {
            "group": group,
            "capacitance_scale": capacitance,
            "direction": group.attribute("direction", direction),
            "arcs": [Arc(timing, templates, scales) for timing in group.children("timing")],
            "timing_lines": [(timing.line, timing.end_line) for timing in group.children("timing")],
        }

    for group in cells[0].groups:
        if group.kind == "pin":
            add(group)
        elif group.kind == "bus":
            for member in group.children("pin"):
                add(member, group.attribute("direction"))
    return pins


def own_capacitance(pin, edge, kind):
    """The pin's own capacitance, which a timer adds to the load of the arc, as the flat net has it too."""
    group = pin["group"]
    span = group.complex.get(f"{edge}_capacitance_range")
    if span:
        low, high = (float(value) for value in span[-1])
        return (high if kind == "late" else low) * pin["capacitance_scale"]
    return float(group.attribute(f"{edge}_capacitance", group.attribute("capacitance", "0"))) * pin["capacitance_scale"]


def abstract_values(pin, kind, slews, load):
    """{clock port: (value, arc line)} of one kind of arc of a pin, at the flat run's slews and load."""
    found = {}
    for arc in pin["arcs"]:
        if arc.type != ARC_TYPES[kind]:
            continue
        clock = slews.get(arc.related)
        if clock is None:
            raise CheckError(f"arc at line {arc.line} is related to {arc.related}, which is no clock of the flat run")
        if kind in ("setup", "hold"):
            values = [arc.tables[table].lookup(related_pin_transition=clock[0], constrained_pin_transition=pin["slew"][edge])
                      for edge, table in enumerate(("rise_constraint", "fall_constraint")) if table in arc.tables]
            if not values:
                raise CheckError(f"arc at line {arc.line} has no constraint table")
            value = max(values)
        else:
            # where a pin has an early and a late clock-to-output arc, the early one carries an sdf_cond
            pair = [other for other in pin["arcs"] if other.type == "rising_edge" and other.related == arc.related]
            if len(pair) > 2 or (len(pair) == 2 and sum(other.early for other in pair) != 1):
                raise CheckError(f"arc at line {arc.line}: cannot tell the early arc from the late one")
            if len(pair) == 2 and arc.early != (kind == "early"):
                continue
            if load is None:
                raise CheckError(f"the flat run gives no load for the output at line {arc.line}")
            values = [arc.tables[table].lookup(input_net_transition=clock[0],
                                               total_output_net_capacitance=load + own_capacitance(pin, edge, kind))
                      for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")) if table in arc.tables]
            if not values:
                raise CheckError(f"arc at line {arc.line} has no delay table")
            value = max(values) if kind == "late" else min(values)
        if arc.related in found:
            raise CheckError(f"arc at line {arc.line}: a second {ARC_TYPES[kind]} arc to {arc.related}")
        found[arc.related] = (value, arc.line)
    return found


# flat run

def name(text):
    return text


def choice(*allowed):
    def convert(text):
        if text not in allowed:
            raise ValueError(text)
        return text
    return convert


PASSES = ["constrained", "no_uncertainty", "no_derate"]
PATH = [name, choice("check", "path_delay", "output_delay", "other"), name, float, float, float, float, float, name, name]
OUTPUT = [name, choice("output_delay", "other"), name, float, name, name]
FORMATS = {
    "input": [choice("netlist", "parasitics", "constraints", "macro_library"), name],
    "clock": [name, name, float, float],
    "slew": [name, float, float],
    "port": [name, choice("input", "output"), choice("connected", "constant", "unconnected")],
    "load": [name, float],
    "pass": [choice(*PASSES)],
    "setup": PATH,
    "hold": PATH,
    "late": OUTPUT,
    "early": OUTPUT,
    "none": [choice("setup", "hold", "late", "early"), name],
}


def read_flat(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path}: the flat run did not finish its report")
    flat = {"inputs": collections.defaultdict(list), "clocks": {}, "slews": {}, "ports": {}, "loads": {},
            "paths": collections.defaultdict(list), "passes": []}
    current = None
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        converters = FORMATS.get(fields[0]) if fields else None
        if converters is None or len(fields) != len(converters) + 1:
            raise CheckError(f"{path}:{number}: cannot parse {line!r}")
        try:
            values = [convert(text) for convert, text in zip(converters, fields[1:])]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot parse {line!r}")
        kind = fields[0]
        if kind == "input":
            flat["inputs"][values[0]].append(pathlib.Path(values[1]))
        elif kind == "clock":
            flat["clocks"][values[0]] = {"source": values[1], "period": values[2], "rise": values[3]}
        elif kind == "slew":
            flat["slews"][values[0]] = (values[1], values[2])
        elif kind == "port":
            flat["ports"][values[0]] = {"direction": values[1], "use": values[2]}
        elif kind == "load":
            flat["loads"][values[0]] = values[1]
        elif kind == "pass":
            current = values[0]
            flat["passes"].append(current)
        elif current is None:
            raise CheckError(f"{path}:{number}: a path before the first pass")
        elif kind != "none":
            flat["paths"][(current, values[0], kind)].append(values[1:])
    if not flat["clocks"] or not flat["ports"]:
        raise CheckError(f"{path}: no clocks or no ports")
    if flat["passes"] != PASSES:
        raise CheckError(f"{path}: passes {' '.join(flat['passes'])}, expected {' '.join(PASSES)}")
    return flat


def flat_values(flat, pass_, port, kind):
    """{clock port: (value, path)} of the checks or output delays of one port in one pass."""
    clocks = flat["clocks"]
    found = {}
    crossings = []
    for fields in flat["paths"].get((pass_, port, kind), []):
        if kind in ("setup", "hold"):
            type_, clock, edge, required, crpr, start, end, pin, cell = fields
            if type_ != "check" or clock not in clocks:
                crossings.append((type_, clock, pin, cell))
                continue
            delay = end - start
            # see flat_ports.tcl for the derivation
            if kind == "setup":
                value = edge - (required - crpr - delay)
            else:
                value = required + crpr - delay - edge
            detail = f"to {pin} ({cell})"
        else:
            type_, clock, arrival, pin, cell = fields
            if type_ != "output_delay" or clock not in clocks:
                crossings.append((type_, clock, pin, cell))
                continue
            value = arrival - clocks[clock]["rise"]
            detail = f"from {pin} ({cell})"
        source = clocks[clock]["source"]
        worse = min if kind == "early" else max
        if source not in found or worse(value, found[source][0]) != found[source][0]:
            found[source] = (value, detail)
    return found, crossings


# comparison

def compare(corner, abstract, flat, problems, notes):
    clock_ports = {clock["source"] for clock in flat["clocks"].values()}
    missing = sorted(port for port in clock_ports if port not in flat["slews"])
    if missing:
        raise CheckError(f"{corner}: the flat run gives no slew at {' '.join(missing)}")
    slews = {port: flat["slews"][port] for port in clock_ports}
    rows = []
    flat_ports = set(flat["ports"])
    abstract_ports = set(abstract) - clock_ports
    for port in sorted(abstract_ports ^ flat_ports):
        where = "the abstract" if port in abstract_ports else "the flat netlist"
        problems.append(f"{corner}: port {port} is only in {where}")
    for port in sorted(abstract_ports & flat_ports):
        interface = interface_of(port)
        info = flat["ports"][port]
        pin = abstract[port]
        if pin["direction"] != info["direction"]:
            problems.append(f"{corner}: {port} is an {pin['direction']} in the abstract and an {info['direction']} in the netlist")
            continue
        if info["direction"] == "input" and port not in flat["slews"]:
            raise CheckError(f"{corner}: the flat run gives no slew at {port}")
        pin["slew"] = flat["slews"].get(port)
        kinds = ("setup", "hold") if info["direction"] == "input" else ("late", "early")
        for kind in kinds:
            model = abstract_values(pin, kind, slews, flat["loads"].get(port))
            timed = {}
            for pass_ in PASSES:
                found, crossings = flat_values(flat, pass_, port, kind)
                timed[pass_] = found
                if pass_ == PASSES[0]:
                    notes += [(corner, port, kind) + crossing for crossing in crossings]
            row = {"interface": interface, "corner": corner, "kind": kind, "port": port, "use": info["use"]}
            if not model and not timed[PASSES[0]]:
                if info["use"] in ("constant", "unconnected"):
                    rows.append(dict(row, clock=None))
                elif interface:
                    problems.append(f"{corner}: {port} has no {ARC_TYPES[kind]} arc and no flat {kind} path")
                continue
            for clock in sorted(set(model) | set(timed[PASSES[0]])):
                flat_row = {pass_: timed[pass_].get(clock) for pass_ in PASSES}
                if clock not in model and interface:
                    problems.append(f"{corner}: {port} has a flat {kind} path to {clock} but no {ARC_TYPES[kind]} arc")
                elif clock not in timed[PASSES[0]] and interface:
                    problems.append(f"{corner}: {port} has a {ARC_TYPES[kind]} arc to {clock} but no flat {kind} path")
                elif clock in timed[PASSES[0]] and any(value is None for value in flat_row.values()):
                    problems.append(f"{corner}: {port} lost its flat {kind} path to {clock} in a later pass")
                rows.append(dict(row, clock=clock, abstract=model.get(clock, (None,))[0], flat=flat_row))
    return rows


def complete(row):
    return row.get("clock") is not None and row["abstract"] is not None and all(row["flat"].values())


def difference(row, pass_=PASSES[0]):
    return row["abstract"] - row["flat"][pass_][0]


def summarize(rows, interface, corner, kind, worst):
    found = [row for row in rows if row["interface"] == interface and row["corner"] == corner and row["kind"] == kind and complete(row)]
    if not found:
        return None
    summary = {
        "ports": len(found),
        "abstract": worst(found, key=lambda row: row["abstract"]),
        "flat": worst(found, key=lambda row: row["flat"][PASSES[0]][0]),
        "largest": {},
        "range": {},
    }
    for pass_ in PASSES:
        differences = [difference(row, pass_) for row in found]
        summary["largest"][pass_] = max(found, key=lambda row: (abs(difference(row, pass_)), row["port"]))
        summary["range"][pass_] = (min(differences), max(differences), sum(differences) / len(differences))
    return summary


def signed(value):
    rounded = round(value, 1)
    return f"{rounded if rounded else 0.0:+.1f}"


def macro_lines(paths):
    lines = []
    for path in paths:
        library = liberty.read(path)
        conditions = ", ".join(group.args[0] for group in library.children("operating_conditions")) or "none named"
        cells = ", ".join(group.args[0] for group in library.children("cell"))
        lines.append(f"  {cells}: one library for every corner, {path.name}, nominal {library.attribute('nom_voltage')} V and "
                     f"{library.attribute('nom_temperature')} C, operating conditions {conditions}")
    return lines


def write_reports(args, corners, rows, notes, abstracts, flats, problems):
    first = PASSES[0]
    macro_libraries = sorted({path for flat in flats.values() for path in flat["inputs"]["macro_library"]})
    macros = {group.args[0] for path in macro_libraries for group in liberty.read(path).children("cell")}
    text = ["Timing abstract against flat timing of the ports", ""]
    text.append("Inputs")
    for corner in corners:
        text.append(f"  {corner.upper()}: abstract {args.lib[corner]}, flat report {args.flat[corner]}")
        for kind in ("netlist", "parasitics", "constraints"):
            text += [f"      {kind} {path}" for path in flats[corner]["inputs"][kind]]
    text.append("")
    text.append("All values in ps, differences are abstract minus flat. The abstract is looked up at the flat run's")
    text.append("slews of the clock and data ports, and at its output load plus the pin's own capacitance. Flat input")
    text.append("setup is the capture edge less the latest arrival at the port that still meets setup, flat input hold")
    text.append("is the earliest change that still meets hold, both against the ideal clock edge at the clock port, and")
    text.append("flat output delay is the data arrival at the port with the launching edge at 0. A positive difference")
    text.append("in setup, hold or output delay, or a negative one in the early output delay, makes the abstract")
    text.append("pessimistic. The flat run times the ports three times: as constrained, without the clock uncertainty,")
    text.append("and without the uncertainty and the derates; the tables are of the first pass, and their largest")
    text.append("difference is the one of largest magnitude.")
    for corner in corners:
        for interface, _ in INTERFACES:
            text.append("")
            ports = sorted({row["port"] for row in rows if row["interface"] == interface and row["corner"] == corner})
            text.append(f"{corner.upper()}  {interface} ({len(ports)} ports)")
            text.append(f"  {'quantity':<21}{'ports':>6}  {'abstract worst':<32}{'flat worst':<32}largest difference")
            for kind, label, worst in QUANTITIES:
                summary = summarize(rows, interface, corner, kind, worst)
                if summary is None:
                    continue
                model, timed, largest = summary["abstract"], summary["flat"], summary["largest"][first]
                text.append(f"  {label:<21}{summary['ports']:>6}  {model['abstract']:8.1f} {model['port']:<23}"
                            f"{timed['flat'][first][0]:8.1f} {timed['port']:<23}{signed(difference(largest)):>7} {largest['port']}")
            for use in ("constant", "unconnected"):
                names = sorted({row["port"] for row in rows if row["interface"] == interface and row["corner"] == corner
                                and row["clock"] is None and row["use"] == use})
                if names:
                    text.append(f"  {use}, no arc and no flat path: {' '.join(names)}")

    text += ["", "Largest differences, their flat paths, and the differences left in the later passes"]
    for corner in corners:
        for interface, _ in INTERFACES:
            for kind, label, worst in QUANTITIES:
                summary = summarize(rows, interface, corner, kind, worst)
                if summary is None:
                    continue
                row = summary["largest"][first]
                text.append(f"  {corner.upper()} {interface}, {label}: {row['port']} abstract {row['abstract']:.1f}, "
                            f"flat {row['flat'][first][0]:.1f}, difference {signed(difference(row))}, "
                            f"flat path {row['flat'][first][1]}")
                for pass_ in PASSES:
                    low, high, mean = summary["range"][pass_]
                    other = summary["largest"][pass_]
                    text.append(f"    {pass_:<15} all {summary['ports']}: {signed(low)} to {signed(high)}, mean {signed(mean)}; "
                                f"largest {signed(difference(other, pass_))} {other['port']}")

    text += ["", "Ports outside the four interfaces"]
    for corner in corners:
        for kind, label, worst in QUANTITIES:
            groups = collections.defaultdict(list)
            for row in rows:
                if row["interface"] is None and row["corner"] == corner and row["kind"] == kind and row["clock"] is not None:
                    groups[(row["port"].split("[")[0], row["clock"])].append(row)
            for (base, clock), members in sorted(groups.items()):
                both = [row for row in members if complete(row)]
                line = f"  {corner.upper()} {base} {label} to {clock}: {len(members)} ports"
                if both:
                    differences = [difference(row) for row in both]
                    line += f", abstract minus flat {signed(min(differences))} to {signed(max(differences))}"
                line += (f", {sum(row['abstract'] is None for row in members)} without arc, "
                         f"{sum(row['flat'][first] is None for row in members)} without flat check")
                text.append(line)

    text += ["", "Left out of the abstract"]
    for corner in corners:
        abstract = abstracts[corner]
        clock_ports = sorted(port for port, pin in abstract.items() if any(arc.type == "minimum_period" for arc in pin["arcs"]))
        related = {port: sorted({arc.related for arc in pin["arcs"] if arc.related in clock_ports and port not in clock_ports})
                   for port, pin in abstract.items()}
        both = sorted(port for port, clocks in related.items() if len(clocks) > 1)
        between = sorted(port for port in clock_ports if any(arc.related in clock_ports and arc.related != port
                                                             for arc in abstract[port]["arcs"]))
        by_interface = []
        for interface, prefix in INTERFACES:
            clocks = sorted({clock for port, found in related.items() if port.startswith(prefix) for clock in found})
            by_interface.append(f"{interface} {' '.join(clocks) or 'none'}")
        text.append(f"  {corner.upper()} clocks of the interface arcs: {', '.join(by_interface)}. Arcs between the clock ports: "
                    f"{' '.join(between) or 'none'}. Ports with arcs to both clocks: {' '.join(both) or 'none'}.")
        scan = collections.defaultdict(collections.Counter)
        for port, pin in abstract.items():
            if port.startswith(("scan_", "test_mode")):
                base = port.split("[")[0]
                scan[base]["pins without arcs"] += not pin["arcs"]
                for arc in pin["arcs"]:
                    scan[base][f"{arc.type} arcs to {arc.related}"] += 1
        for base, counts in sorted(scan.items()):
            text.append(f"  {corner.upper()} {base}: " + ", ".join(f"{count} {what}" for what, count in sorted(counts.items()) if count))
    bounds = collections.defaultdict(set)
    for corner, port, kind, type_, clock, end_pin, cell in notes:
        bounds[(port, type_)].add(clock if clock != "none" else "unclocked pins")
    for (port, type_), clocks in sorted(bounds.items()):
        what = "set_max_delay bounds" if type_ == "path_delay" else f"{type_} paths"
        text.append(f"  {port}: {what} to {', '.join(sorted(clocks))} in the flat run, which are no setup or hold checks")
    text.append("  The crossings between clk_core and clk_ring are bounded by set_max_delay inside the block and have no")
    text.append("  arc. The scan arcs are those of functional mode (scan_en and test_mode held at 0); shift mode, with its")
    text.append("  own constraints, has no timing view.")
    text.append("  Macros, whose one library serves every corner, derated in the constraints:")
    text += macro_lines(macro_libraries)
    touched = sorted({row["port"] for row in rows if row["clock"] is not None and row["flat"][first]
                      and any(f"({macro})" in row["flat"][first][1] for macro in macros)})
    text.append(f"  Ports whose compared paths start or end at a macro: {' '.join(touched) or 'none'}")

    text += ["", "Result"]
    text += [f"  {problem}" for problem in problems] or ["  every interface port has its arcs in the abstract and its paths in the flat run"]
    text.append("FAIL" if problems else "PASS")
    args.report.write_text("\n".join(text) + "\n")

    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Interface",
        "     - Corner",
        "     - Quantity",
        "     - Abstract worst (ps)",
        "     - Flat worst (ps)",
        "     - Largest difference (ps)",
        "     - Port",
        "     - Largest, flat without uncertainty (ps)",
        "     - Largest, flat also without derates (ps)",
    ]
    for interface, _ in INTERFACES:
        for corner in corners:
            for kind, label, worst in QUANTITIES[:3]:
                summary = summarize(rows, interface, corner, kind, worst)
                if summary is None:
                    continue
                row = summary["largest"][first]
                table += [
                    f"   * - {interface}",
                    f"     - {corner.upper()}",
                    f"     - {label}",
                    f"     - {summary['abstract']['abstract']:.1f}",
                    f"     - {summary['flat']['flat'][first][0]:.1f}",
                    f"     - {signed(difference(row))}",
                    f"     - ``{row['port']}``",
                ]
                table += [f"     - {signed(difference(summary['largest'][pass_], pass_))}" for pass_ in PASSES[1:]]
    args.table.write_text("\n".join(table) + "\n")


def strip(args):
    """A copy of the abstract without the timing groups of one pin, the check's bad input."""
    pins = read_abstract(args.lib)
    if args.pin not in pins or not pins[args.pin]["timing_lines"]:
        raise CheckError(f"{args.lib}: {args.pin} has no timing groups to remove")
    drop = set()
    for first, last in pins[args.pin]["timing_lines"]:
        drop.update(range(first, last + 1))
    lines = args.lib.read_text().splitlines(keepends=True)
    args.out.write_text("".join(line for number, line in enumerate(lines, 1) if number not in drop))
    print(f"{args.out}: {args.lib} without the {len(pins[args.pin]['timing_lines'])} timing groups of {args.pin}")


def lef_parts(path):
    """A LEF abstract as its pin blocks by name and the rest of its lines, without comments."""
    pins = {}
    rest = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if current is None and words[:1] == ["PIN"]:
            current = words[1]
            pins[current] = []
        if current is None:
            rest.append(line)
        else:
            pins[current].append(line)
            if words[:2] == ["END", current]:
                current = None
    if current is not None:
        raise CheckError(f"{path}: pin {current} has no END")
    if not pins:
        raise CheckError(f"{path}: no pin")
    return pins, rest


def same_lef(args):
    """The abstract equals the base release's, pin by pin in any order."""
    pins, rest = lef_parts(args.lef)
    base_pins, base_rest = lef_parts(args.base)
    problems = [f"pin {name} only in {args.base}" for name in sorted(set(base_pins) - set(pins))]
    problems += [f"pin {name} only in {args.lef}" for name in sorted(set(pins) - set(base_pins))]
    problems += [f"pin {name} differs" for name in sorted(set(pins) & set(base_pins)) if pins[name] != base_pins[name]]
    if rest != base_rest:
        problems.append("the lines outside the pins (size, obstructions) differ")
    for problem in problems[:10]:
        print(f"check-abstract: {problem}")
    if problems:
        raise CheckError(f"{args.lef} differs from {args.base} in {len(problems)} places")
    print(f"check-abstract: {args.lef} equals {args.base}: {len(pins)} pins, {len(rest)} other lines")


def corner_files(items, option):
    files = {}
    for item in items:
        corner, _, path = item.partition("=")
        if not path:
            raise CheckError(f"{option} takes CORNER=FILE, not {item}")
        files[corner] = pathlib.Path(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--lib", action="append", required=True, help="CORNER=blm_CORNER.lib")
    check.add_argument("--flat", action="append", required=True, help="CORNER=flat report of flat_ports.tcl")
    check.add_argument("--report", type=pathlib.Path, required=True)
    check.add_argument("--table", type=pathlib.Path, required=True)
    cut = commands.add_parser("strip")
    cut.add_argument("--lib", type=pathlib.Path, required=True)
    cut.add_argument("--pin", required=True)
    cut.add_argument("--out", type=pathlib.Path, required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", type=pathlib.Path, required=True)
    lef.add_argument("--base", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        if args.command == "strip":
            strip(args)
            return 0
        if args.command == "lef":
            same_lef(args)
            return 0
        args.lib = corner_files(args.lib, "--lib")
        args.flat = corner_files(args.flat, "--flat")
        if set(args.lib) != set(args.flat):
            raise CheckError("--lib and --flat name different corners")
        corners = list(args.lib)
        problems = []
        notes = []
        rows = []
        abstracts = {}
        flats = {}
        for corner in corners:
            abstracts[corner] = read_abstract(args.lib[corner])
            flats[corner] = read_flat(args.flat[corner])
            rows += compare(corner, abstracts[corner], flats[corner], problems, notes)
        write_reports(args, corners, rows, notes, abstracts, flats, problems)
    except (CheckError, liberty.LibertyError) as error:
        print(f"check-abstract: {error}", file=sys.stderr)
        print("FAIL")
        return 1

    print(args.report.read_text(), end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
