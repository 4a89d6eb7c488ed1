#!/usr/bin/env python3
"""Hold a gate netlist to the cell lists, and count its cells and area.

Run from the repository root: python3 flow/cells/check.py NETLIST KIT_DIR REPORT [DESIGN_FILE]
"""

import collections
import fnmatch
import json
import re
import sys

SLVT_SHARE = 0.25
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
# the only registers with an asynchronous reset: the stages of the reset synchronizers, and the
# four handshake outputs that clear as the core reset asserts
ASYNC_RESET_REGISTERS = ["u_reset_core.*", "u_reset_ring_in_core.*", "u_reset_core_in_ring.*",
                         "u_intake.job_ready*", "u_fetch.axi_arvalid*", "u_fetch.axi_rready*",
                         "u_assembly.tri_valid*"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def read_cells(kit, name):
    with open(f"{kit}/cells/{name}.txt") as stream:
        return set(stream.read().split())


def instances(netlist):
    found = []
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def main():
    netlist, kit, report = sys.argv[1:4]
    design_file = sys.argv[4] if len(sys.argv) > 4 else "design.json"
    with open(f"{kit}/cells/area.tsv") as stream:
        areas = {name: float(area) for name, area in (line.split() for line in stream)}
    with open(design_file) as stream:
        macros = set(json.load(stream)["macros"])
    allowed = read_cells(kit, "synth_cells") | read_cells(kit, "clock")
    reset_cells = read_cells(kit, "reset_sync")
    clock_gates = {name for name in read_cells(kit, "clock") if name.startswith("ICG")}

    faults = []
    counts = collections.Counter()
    flavours = collections.Counter()
    cell_area = 0.0
    macro_area = 0.0
    cells = instances(netlist)
    for cell, name in cells:
        counts[cell] += 1
        if cell in macros:
            macro_area += areas[cell]
            continue
        if cell not in areas:
            faults.append(f"{name}: {cell} is not a cell of the kit")
            continue
        cell_area += areas[cell]
        flavours[next((flavour for suffix, flavour in FLAVOURS.items() if cell.endswith(suffix)), "other")] += 1
        if cell in reset_cells:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in ASYNC_RESET_REGISTERS):
                faults.append(f"{name}: {cell} outside the reset synchronizers and handshake outputs")
        elif cell in clock_gates:
            if not name.endswith("u_icg"):
                faults.append(f"{name}: clock gate {cell} not instantiated by the RTL")
        elif cell not in allowed:
            faults.append(f"{name}: {cell} is not on the usable lists")

    standard = sum(flavours.values())
    slvt = flavours["SLVT"] / standard if standard else 0.0
    if slvt > SLVT_SHARE:
        faults.append(f"SLVT holds {100 * slvt:.1f}% of the standard cells, over {100 * SLVT_SHARE:.0f}%")

    lines = [
        f"netlist\t{netlist}",
        f"instances\t{len(cells)}",
        f"standard_cells\t{standard}",
        f"standard_cell_area_um2\t{cell_area:.3f}",
        f"macros\t{sum(counts[name] for name in macros)}",
        f"macro_area_um2\t{macro_area:.3f}",
    ]
    lines += [f"{flavour}\t{flavours[flavour]}\t{100 * flavours[flavour] / max(standard, 1):.1f}%"
              for flavour in ("LVT", "RVT", "SLVT", "other")]
    lines += [f"cell\t{cell}\t{count}\t{count * areas.get(cell, 0.0):.3f}" for cell, count in sorted(counts.items())]
    lines += [f"fault\t{fault}" for fault in faults]
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("cell\t")))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
