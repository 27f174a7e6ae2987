#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance, and per-cut via resistance, fitted by least squares
from a routed DEF and the SPEF extracted from it.

usage: rc_fit.py ROUTED.def EXTRACTED.spef [--nets N] [--tcl OUT.tcl]

Every net contributes its total resistance (sum of the SPEF's resistors, ohm) and its total
capacitance (the D_NET total, ground and coupling) against its routed length on each layer and its
via count on each cut. The fit has no constant term, so pin parasitics stay with the cells.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, wanted):
    """{net: (lengths per layer in um, via counts per cut)} for signal nets with wires."""
    nets = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        if units is None:
            sys.exit("FAIL no UNITS DISTANCE MICRONS before NETS in " + path)
        name = None
        lengths = vias = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                if name is not None and (wanted is None or name in wanted):
                    nets[name] = (lengths, vias)
                name = text.split()[1]
                lengths = [0.0] * len(LAYERS)
                vias = [0] * len(CUTS)
                continue
            if "ROUTED" not in text and not text.startswith("NEW"):
                continue
            fields = text.replace("+ ROUTED", "NEW").split()
            if len(fields) < 2 or fields[0] != "NEW" or fields[1] not in LAYERS:
                continue
            layer = LAYERS.index(fields[1])
            points = POINT.findall(text)
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[layer] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
            last = fields[-1]
            if last in CUTS:
                vias[CUTS.index(last)] += 1
        if name is not None and (wanted is None or name in wanted):
            nets[name] = (lengths, vias)
    return nets


def read_spef(path):
    """{net: (total capacitance in fF, total resistance in ohm)}"""
    names = {}
    totals = {}
    cap_scale = {"PF": 1e3, "FF": 1.0}
    scale = None
    net = None
    in_res = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * cap_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in handle:
                    if not line.strip():
                        continue
                    if line.startswith("*PORTS") or line.startswith("*D_NET"):
                        break
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(cap) * scale, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
                net = None
            elif in_res and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3])
    if scale is None:
        sys.exit("FAIL no C_UNIT in " + path)
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--tcl")
    args = parser.parse_args()

    totals = read_spef(args.spef_file)
    wires = read_def(args.def_file, None)
    rows_c, rows_r, cap, res = [], [], [], []
    for net, (lengths, vias) in wires.items():
        key = net.replace("\\", "")
        if key not in totals or sum(lengths) < 1.0:
            continue
        if key.startswith("clknet") or key in ("VDD", "VSS"):
            continue
        rows_c.append(lengths)
        cap.append(totals[key][0])
        rows_r.append(lengths + vias)
        res.append(totals[key][1])
    if len(cap) < 1000:
        sys.exit(f"FAIL only {len(cap)} nets matched between the DEF and the SPEF")
    rows_c = np.array(rows_c)
    rows_r = np.array(rows_r, dtype=float)
    used = rows_c.sum(axis=0) > 10.0
    c_fit = np.zeros(len(LAYERS))
    c_fit[used], *_ = np.linalg.lstsq(rows_c[:, used], np.array(cap), rcond=None)
    used_r = np.concatenate([used, rows_r[:, len(LAYERS):].sum(axis=0) > 10])
    r_fit = np.zeros(len(LAYERS) + len(CUTS))
    r_fit[used_r], *_ = np.linalg.lstsq(rows_r[:, used_r], np.array(res), rcond=None)
    c_pred = rows_c @ c_fit
    r_pred = rows_r @ r_fit
    print(f"nets fitted: {len(cap)}")
    print(f"capacitance: median error {np.median(np.abs(c_pred - cap) / np.array(cap)) * 100:.1f}%")
    print(f"resistance: median error {np.median(np.abs(r_pred - res) / np.maximum(res, 1e-3)) * 100:.1f}%")
    print("layer  length_um  r_ohm_per_um  c_ff_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5}  {rows_c[:, index].sum():10.0f}  {r_fit[index]:12.2f}  {c_fit[index]:11.4f}")
    print("cut    count  r_ohm")
    for index, cut in enumerate(CUTS):
        print(f"{cut:6} {int(rows_r[:, len(LAYERS) + index].sum()):7d}  {r_fit[len(LAYERS) + index]:6.2f}")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write(f"# generated by scripts/rc_fit.py from {args.def_file} and {args.spef_file}\n")
            for index, layer in enumerate(LAYERS):
                if used[index]:
                    out.write(f"set_layer_rc -layer {layer} -resistance {r_fit[index] / 1000:.5E} "
                              f"-capacitance {c_fit[index]:.5E}\n")


if __name__ == "__main__":
    main()
