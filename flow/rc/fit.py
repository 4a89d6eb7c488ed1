#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to extraction.

Each net's extracted capacitance is taken as the sum over layers of its routed
length on the layer times a capacitance per micron, and its extracted
resistance likewise, plus a resistance per via. The coefficients come from a
least-squares fit over all routed nets, so they are the values per micron of
detailed-routed wire that extraction gives on each layer.
"""

import argparse
import os
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# a layer is fitted only with this much of the routed wire and a standard
# error small enough that twice it stays well inside a 5 % limit
MIN_SHARE = 0.01
MAX_ERROR = 0.015


class MeasureError(Exception):
    pass


def read_wire_length(path):
    """Routed length per layer (um) and via count of each net, from report_wire_length."""
    nets = {}
    layers = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tool":
                layers = [name[:-3] for name in fields[6:] if name.endswith("_wl")]
                continue
            if fields[0] not in ("grt:", "drt:"):
                raise MeasureError(f"{path}:{number}: unexpected line")
            if layers is None or len(fields) != 6 + len(layers):
                raise MeasureError(f"{path}:{number}: {len(fields)} fields")
            if fields[0] == "drt:":
                lengths = dict(zip(layers, map(float, fields[6:])))
                nets[fields[1]] = (lengths, int(fields[4]))
    if not nets:
        raise MeasureError(f"{path}: no detailed-routed net")
    return nets, layers


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    scale_cap = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    scale_res = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * scale_cap[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * scale_res[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if cap_unit is None or res_unit is None:
                    raise MeasureError(f"{path}:{number}: net before the units")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * cap_unit, 0.0]
                section = "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END"):
                section = "net"
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    raise MeasureError(f"{path}:{number}: unparsed resistor")
                nets[net][1] += float(fields[3]) * res_unit
    if not nets:
        raise MeasureError(f"{path}: no net")
    return nets


def fit(columns, values):
    """Least squares with the relative standard error of each coefficient."""
    coefficients, _, rank, _ = np.linalg.lstsq(columns, values, rcond=None)
    if rank < columns.shape[1] or len(values) <= columns.shape[1]:
        return coefficients, np.full(columns.shape[1], np.inf)
    residual = values - columns @ coefficients
    variance = residual @ residual / (len(values) - columns.shape[1])
    error = np.sqrt(np.diag(variance * np.linalg.inv(columns.T @ columns)))
    with np.errstate(divide="ignore", invalid="ignore"):
        relative = np.where(coefficients > 0, error / coefficients, np.inf)
    return coefficients, relative


def fit_layers(measure):
    """Per-layer fit of one measurement folder."""
    lengths, all_layers = read_wire_length(os.path.join(measure, "wire_length.txt"))
    extracted = read_spef(os.path.join(measure, "extracted.spef"))
    missing = [layer for layer in LAYERS if layer not in all_layers]
    if missing:
        raise MeasureError(f"wire length report has no column for {' '.join(missing)}")

    nets = sorted(name for name in lengths
                  if name in extracted and sum(lengths[name][0].values()) > 0)
    if not nets:
        raise MeasureError("no routed net with extraction")
    totals = {layer: sum(lengths[name][0][layer] for name in nets) for layer in all_layers}
    total = sum(totals.values())
    # layers with a trace of wire would make the fit singular, so the nets
    # that touch them are left out
    sparse = [layer for layer in all_layers if 0 < totals[layer] < MIN_SHARE * total]
    nets = [name for name in nets if all(lengths[name][0][layer] == 0 for layer in sparse)]
    used = [layer for layer in all_layers if totals[layer] >= MIN_SHARE * total]
    matrix = np.array([[lengths[name][0][layer] for layer in used] for name in nets])
    vias = np.array([lengths[name][1] for name in nets], dtype=float)
    cap = np.array([extracted[name][0] for name in nets])
    res = np.array([extracted[name][1] for name in nets])

    cap_fit, cap_error = fit(matrix, cap)
    res_fit, res_error = fit(np.column_stack([matrix, vias]), res)

    layers = {}
    for layer in LAYERS:
        entry = {"length": totals[layer], "share": totals[layer] / total, "fitted": False,
                 "resistance_error": np.inf, "capacitance_error": np.inf}
        if layer in used:
            index = used.index(layer)
            entry.update(
                # kohm and fF per um, the platform's Liberty units
                resistance=res_fit[index] / 1e3,
                capacitance=cap_fit[index],
                resistance_error=res_error[index],
                capacitance_error=cap_error[index])
            entry["fitted"] = (entry["share"] >= MIN_SHARE
                               and entry["resistance_error"] <= MAX_ERROR
                               and entry["capacitance_error"] <= MAX_ERROR)
        layers[layer] = entry
    summary = {"nets": len(nets), "length": matrix.sum(), "via": res_fit[-1],
               "cap_total": cap.sum(), "cap_model": (matrix @ cap_fit).sum()}
    return layers, summary


def describe(layer, entry):
    if entry["length"] == 0:
        return f"{layer} not fitted: no routed wire"
    return (f"{layer} not fitted: {entry['length']:.0f} um of routed wire "
            f"({100 * entry['share']:.1f} %), standard error "
            f"{100 * entry['resistance_error']:.1f} % on R and "
            f"{100 * entry['capacitance_error']:.1f} % on C")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--measure", required=True, help="folder written by measure.tcl")
    parser.add_argument("--database", required=True, help="routed database that was measured")
    parser.add_argument("--out", required=True, help="set_layer_rc table to write")
    parser.add_argument("--source", help="run and commit of the layout, for the table's header")
    args = parser.parse_args()

    try:
        layers, summary = fit_layers(args.measure)
    except (MeasureError, OSError, ValueError, KeyError) as error:
        print(f"fit: {error}", file=sys.stderr)
        return 1

    print(f"fit over {summary['nets']} nets, {summary['length']:.0f} um of detailed-routed wire")
    print(f"fitted via resistance {summary['via']:.2f} ohm (not written; the platform's via values hold)")
    print(f"{'layer':6} {'length um':>10} {'share':>6} {'R kohm/um':>11} {'err':>6} {'C fF/um':>9} {'err':>6}")
    for layer, entry in layers.items():
        if "resistance" not in entry:
            print(f"{layer:6} {entry['length']:10.0f} {100 * entry['share']:5.1f}%   too little wire")
            continue
        print(f"{layer:6} {entry['length']:10.0f} {100 * entry['share']:5.1f}% "
              f"{entry['resistance']:11.5f} {100 * entry['resistance_error']:5.2f}% "
              f"{entry['capacitance']:9.5f} {100 * entry['capacitance_error']:5.2f}%"
              f"{'' if entry['fitted'] else '  too little wire'}")

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    database = os.path.relpath(os.path.abspath(args.database), root)
    source = f"{database} ({args.source})" if args.source else database
    lines = [
        f"# generated by flow/rc/fit.py from the extraction of {source}; do not edit",
        "# per um of detailed-routed wire, in kohm and fF, over the platform's setRC.tcl",
    ]
    for layer, entry in layers.items():
        if entry["fitted"]:
            lines.append(f"set_layer_rc -layer {layer} -resistance {entry['resistance']:.5E} "
                         f"-capacitance {entry['capacitance']:.5E}")
        else:
            lines.append(f"# {describe(layer, entry)}; the platform value holds")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}")

    unfitted = [layer for layer, entry in layers.items() if not entry["fitted"]]
    if unfitted:
        print(f"fit: too little wire to fit {' '.join(unfitted)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
