#!/usr/bin/env python3
"""Area of the hold-fix buffers as a share of the standard-cell area, on a netlist (.v) or a DEF.

A hold-fix buffer is an instance that the layout's hold repair inserted, which names each one
hold<N>. Cells of the hold list also serve setup repair and rebuffering under other names, so
the cell alone does not mark a hold fix. Macros, taps, fillers and decaps are left out of the
standard-cell area.
"""

import argparse
import collections
import pathlib
import re
import sys

from check_vt import CheckError, classify, read_instances

HOLD_NAME = re.compile(r"^hold\d+$")
LIMIT = 0.10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--design-file", default="design.json", help="design file that lists the macros")
    options = parser.parse_args()
    try:
        groups, areas = classify(read_instances(options.design), options.kit, options.design_file)
        hold_list = set(pathlib.Path(options.kit, "cells", "hold.txt").read_text().split())
        if not hold_list:
            raise CheckError(f"{options.kit}/cells/hold.txt lists no cell")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("FIGURE hold_buffer_area_percent unknown")
        print(f"FAIL hold_buffer_area: {error}")
        sys.exit(1)

    standard = groups["standard"]
    total = sum(areas[cell] for cell, _ in standard)
    hold = [(cell, name) for cell, name in standard if HOLD_NAME.match(name)]
    hold_area = sum(areas[cell] for cell, _ in hold)
    by_cell = collections.Counter(cell for cell, _ in hold)
    print(f"{options.design}: {len(standard)} standard cells, {total:.3f} um2 without macros, taps, "
          f"fillers and decaps")
    print(f"hold-fix buffers (named hold<N>): {len(hold)}, {hold_area:.3f} um2")
    for cell, count in sorted(by_cell.items()):
        print(f"  {cell}\t{count}\t{count * areas[cell]:.3f} um2{'' if cell in hold_list else '  (not on the hold list)'}")
    others = collections.Counter(cell for cell, name in standard if cell in hold_list and not HOLD_NAME.match(name))
    print(f"cells of the hold list under other names, not counted: {sum(others.values())} "
          f"({', '.join(f'{cell} {count}' for cell, count in sorted(others.items())) or 'none'})")
    if total <= 0:
        print("FIGURE hold_buffer_area_percent unknown")
        print("FAIL hold_buffer_area: no standard-cell area")
        sys.exit(1)

    share = hold_area / total
    print(f"FIGURE hold_buffer_area_percent {100 * share:.2f}")
    if share > LIMIT:
        print(f"FAIL hold_buffer_area: hold-fix buffers take {100 * share:.2f}% of the standard-cell area, "
              f"over {100 * LIMIT:.0f}%")
        sys.exit(1)
    print(f"PASS hold_buffer_area: hold-fix buffers take {100 * share:.2f}% of the standard-cell area, "
          f"at most {100 * LIMIT:.0f}%")


if __name__ == "__main__":
    main()
