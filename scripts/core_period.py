#!/usr/bin/env python3
"""Period of clk_core in a design file, as the sign-off command takes it: the first clock listed."""

import argparse
import json
import pathlib
import sys

CLOCK = "clk_core"

# the largest difference between the design file's period and one that a run used
PERIOD_TOLERANCE = 0.01


class PeriodError(Exception):
    pass


def core_period_ns(design_file):
    try:
        design = json.loads(pathlib.Path(design_file).read_text())
        first = design["clocks"][0]
        port, period = first["port"], float(first["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise PeriodError(f"{design_file}: no clock period ({error!r})")
    if port != CLOCK:
        raise PeriodError(f"{design_file}: the first clock is {port}, not {CLOCK}")
    if period <= 0:
        raise PeriodError(f"{design_file}: period {period} ns")
    return period


def check_period(name, used_ns, design_ns):
    """A message if a run's period is off the design file's by more than the tolerance."""
    if abs(used_ns - design_ns) > PERIOD_TOLERANCE * design_ns:
        return (f"{name} ran {CLOCK} at {used_ns:.4f} ns, {100 * (used_ns / design_ns - 1):+.1f}% "
                f"off the design file's {design_ns:.4f} ns")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design_file")
    args = parser.parse_args()
    try:
        period = core_period_ns(args.design_file)
    except PeriodError as error:
        print(f"core_period: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"{period:g}")


if __name__ == "__main__":
    main()
