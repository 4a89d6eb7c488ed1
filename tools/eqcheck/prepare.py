#!/usr/bin/env python3
"""Lay out an eqcheck run of a gate netlist against the RTL.

python3 tools/eqcheck/prepare.py [--threads N] [--define NAME=VALUE].. OUT_DIR NETLIST STAGES_DIR KIT_MK RTL_FILES..

The job runs in the real path of OUT_DIR, with every input one folder below it (in/), since
eqcheck refuses links and inputs in its working folder. The scan outputs are taken off both
designs: the netlist's chains are stitched in the layout, and the RTL ties them low.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "blm"
SCAN_OUT = "scan_out"
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def scan_out_internal(text):
    header, separator, body = text.partition(";")
    ports = re.sub(rf",\s*{SCAN_OUT}\b|\b{SCAN_OUT}\s*,", "", header, count=1)
    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{SCAN_OUT}\s*;", r"\1wire\2 " + SCAN_OUT + ";", body,
                          count=1, flags=re.M)
    if ports == header or count != 1:
        sys.exit(f"prepare: no {SCAN_OUT} port to take off the netlist")
    return ports + separator + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("netlist")
    parser.add_argument("stages")
    parser.add_argument("kit")
    parser.add_argument("rtl", nargs="+")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL")
    arguments = parser.parse_args()
    with open(arguments.kit) as stream:
        kit = dict(line.rstrip("\n").split(" := ", 1) for line in stream if " := " in line)
    arguments.libs = kit["KIT_LIBS_SS"].split() + kit["KIT_MACRO_LIBS"].split()

    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.realpath(arguments.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "difference.vcd"):
        if os.path.exists(os.path.join(out, stale)):
            os.unlink(os.path.join(out, stale))
    os.makedirs(os.path.join(inputs, "lib"))

    # reference
    libs = []
    for lib in arguments.libs:
        target = os.path.join(inputs, "lib", os.path.basename(lib))
        shutil.copyfile(lib, target)
        libs.append(os.path.relpath(target, out))
    findings = os.path.join(inputs, "findings.txt")
    command = ["gatesyn", "ref", "--top", TOP, "-o", os.path.join(inputs, "ref.v"), "--findings", findings,
               "--remove-port", SCAN_OUT, "--threads", str(arguments.threads)]
    for lib in arguments.libs:
        command += ["--lib", lib]
    for define in arguments.define:
        command += ["-D", define]
    subprocess.run(command + arguments.rtl, check=True)

    # candidate
    with open(arguments.netlist) as stream:
        netlist = scan_out_internal(stream.read())
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(netlist)
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    # an x or undriven net of the RTL may take any value in the netlist
    with open(findings) as stream:
        loose = sorted({line.split()[0] for line in stream if line.split() and line.split()[0] in LOOSE_FINDINGS})
    golden_x = "dont_care" if loose else "free"
    if loose:
        print(f"prepare: golden_x dont_care, for findings of kind {', '.join(loose)} in {findings}")

    with open(os.path.join(HERE, "job.yaml")) as stream:
        job = stream.read()
    job = job.replace("@LIBS@", "[" + ", ".join(f"'{lib}'" for lib in libs) + "]").replace("@GOLDEN_X@", golden_x)
    job = job.replace("@THREADS@", str(arguments.threads))
    with open(os.path.join(out, "job.yaml"), "w") as stream:
        stream.write(job)
    print(f"prepare: {out}/job.yaml")


if __name__ == "__main__":
    main()
