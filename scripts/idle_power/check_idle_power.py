#!/usr/bin/env python3
"""Standard-cell power of the block while idle, as a share of its power under full load.

Standard-cell power is that of every instance but the SRAM macros, so registers, logic, clock
gates and the clock tree count, and the macros do not.
"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from core_period import PeriodError, check_period, core_period_ns  # noqa: E402

LIMIT = 0.15
WINDOWS = ("idle", "load")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
LEAST_ANNOTATED = 0.99
SIMULATED = r"^FIGURE core_period_ns ([0-9.]+)$"
TIMED = r"^CLOCK clk_core period_ps ([0-9.]+)$"


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None):
    print(f"run: {' '.join(command)}")
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"timed out after {timeout} s, see {log}")
    text = pathlib.Path(log).read_text(errors="replace")
    print(f"  {time.monotonic() - start:.0f} s, exit {result.returncode}, log {log}")
    if result.returncode != 0:
        raise CheckError(f"exit code {result.returncode}, see {log}")
    return text


def used_period(text, run, pattern, scale, design_ns):
    """The clk_core period that a run reports, in ns; it must be the design file's."""
    periods = re.findall(pattern, text, re.M)
    if len(periods) != 1:
        raise CheckError(f"the {run} run printed {len(periods)} clock periods, one expected")
    period = float(periods[0]) * scale
    print(f"  clk_core period in the {run} run: {period:.4f} ns")
    message = check_period(f"the {run} run", period, design_ns)
    if message:
        raise CheckError(message)
    return period


def read_power(text, window):
    section = text.split(f"WINDOW {window}\n", 1)
    if len(section) != 2:
        raise CheckError(f"no power report of the {window} window")
    body = section[1].split("WINDOW ", 1)[0]
    annotated = re.search(r"^vcd\s+(\d+)$", body, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", body, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation in the {window} window")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body, re.M)
        if not match:
            raise CheckError(f"no {group} row in the power report of the {window} window")
        groups[group] = float(match[4])
    return int(annotated[1]), int(unannotated[1]), groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gate netlist to simulate")
    parser.add_argument("--database", required=True, help="DEF (or netlist) to take power on")
    parser.add_argument("--spef", default="", help="parasitics; without them they are estimated from placement")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design-file", required=True, help="design file of the speed grade judged")
    parser.add_argument("--kit-tcl", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="package, cell and macro models, testbench")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--traced-simulator", required=True, help="two-state simulator command")
    parser.add_argument("--power-tcl", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)

    try:
        inputs = [options.netlist, options.database, options.sdc, options.design_file, options.kit_tcl,
                  options.wrapper, options.power_tcl, *options.sources] + ([options.spef] if options.spef else [])
        for path in inputs:
            if not pathlib.Path(path).is_file():
                raise CheckError(f"missing {path}")
        period = core_period_ns(options.design_file)
        print(f"clk_core period: {period:g} ns, from {options.design_file}")
        files = build / "files.f"
        files.write_text("\n".join([*options.sources, options.netlist, options.wrapper]) + "\n")
        common = ["-f", str(files), "--top", "power_tb", "--timescale", "1ns/1ps", "+test=workload",
                  f"+period_ns={period:g}"]

        # the testbench passes on the netlist and names its windows
        text = run([*shlex.split(options.simulator), *common], build / "workload.log", options.timeout)
        lines = [line for line in text.splitlines() if not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
            raise CheckError(f"the workload run does not pass on {options.netlist}, see {build / 'workload.log'}")
        used_period(text, "workload", SIMULATED, 1.0, period)
        figures = dict(re.findall(r"^FIGURE (\w+) ([0-9.]+)$", text, re.M))
        window = {}
        for name in WINDOWS:
            if f"{name}_start_ns" not in figures or f"{name}_end_ns" not in figures:
                raise CheckError(f"the workload run printed no {name} window")
            window[name] = (float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"]))
            if window[name][1] <= window[name][0]:
                raise CheckError(f"empty {name} window {window[name]}")
            print(f"{name} window: {window[name][0]:.3f} to {window[name][1]:.3f} ns, "
                  f"{(window[name][1] - window[name][0]) / period:.0f} cycles")

        # activity of each window, from two-state runs, because a four-state dump counts every
        # step through x as a transition
        for name in WINDOWS:
            dump = build / f"{name}.vcd"
            dump.unlink(missing_ok=True)
            text = run([*shlex.split(options.traced_simulator), *common, f"+dump_file={dump}",
                        f"+dump_from_ns={window[name][0]:.3f}", f"+dump_to_ns={window[name][1]:.3f}"],
                       build / f"{name}.log", options.timeout)
            if "DUMP " not in text or not dump.is_file() or dump.stat().st_size == 0:
                raise CheckError(f"the {name} run wrote no activity, see {build / (name + '.log')}")
            if "BENCH FAIL" in text:
                raise CheckError(f"the testbench failed in the {name} run, see {build / (name + '.log')}")
            used_period(text, name, SIMULATED, 1.0, period)

        # power at the typical corner
        environment = dict(os.environ, KIT_TCL=options.kit_tcl, THREADS=options.threads,
                           CORE_PERIOD_PS=str(round(1000 * period)),
                           DESIGN=options.database, SDC_FILE=options.sdc, SPEF=options.spef,
                           VCD_SCOPE="power_tb/bench/dut", VCD_IDLE=str(build / "idle.vcd"),
                           VCD_LOAD=str(build / "load.vcd"))
        text = run([options.openroad, "-exit", "-no_splash", "-threads", options.threads, options.power_tcl],
                   build / "power.log", options.timeout, environment)
        used_period(text, "power", TIMED, 0.001, period)
        annotations = re.findall(r"^Annotated (\d+) pin activities", text, re.M)
        if len(annotations) != 2 or annotations[0] != annotations[1]:
            raise CheckError(f"the two windows annotate different pins ({annotations}), see {build / 'power.log'}")
        power = {}
        for name in WINDOWS:
            annotated, unannotated, groups = read_power(text, name)
            if annotated < LEAST_ANNOTATED * (annotated + unannotated):
                raise CheckError(f"{unannotated} of {annotated + unannotated} pins have no activity from "
                                 f"the {name} window")
            power[name] = groups
        if power["load"]["Macro"] <= 0:
            raise CheckError("no power is reported for the macros, so they cannot be told apart")
    except (CheckError, PeriodError, OSError) as error:
        print("FIGURE idle_power_percent unknown")
        print(f"FAIL idle_power: {error}")
        sys.exit(1)

    print(f"pins annotated from the dumps: {annotated} of {annotated + unannotated}")
    print(f"parasitics: {'from ' + options.spef if options.spef else 'estimated from placement'}")
    print(f"{'window':8}{'registers':>12}{'logic':>12}{'clock':>12}{'cells':>12}{'macros':>12}  mW")
    standard = {}
    for name in WINDOWS:
        groups = power[name]
        standard[name] = groups["Total"] - groups["Macro"] - groups["Pad"]
        print(f"{name:8}" + "".join(f"{1000 * value:12.4f}" for value in (
            groups["Sequential"], groups["Combinational"], groups["Clock"], standard[name], groups["Macro"])))
    if standard["load"] <= 0:
        print("FIGURE idle_power_percent unknown")
        print("FAIL idle_power: no standard-cell power under full load")
        sys.exit(1)

    share = standard["idle"] / standard["load"]
    grade = f"clk_core at {period:g} ns"
    print(f"FIGURE idle_power_percent {100 * share:.2f}")
    if share > LIMIT:
        print(f"FAIL idle_power: idle standard-cell power is {100 * share:.2f}% of full load, over "
              f"{100 * LIMIT:.0f}%, {grade}")
        sys.exit(1)
    print(f"PASS idle_power: idle standard-cell power is {100 * share:.2f}% of full load, at most "
          f"{100 * LIMIT:.0f}%, {grade}")


if __name__ == "__main__":
    main()
