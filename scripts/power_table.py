#!/usr/bin/env python3
"""Power of a sign-off run by kind and by group of the design.

usage: power_table.py SIGNOFF_DIR NETLIST CLOCK_ACTIVITY [--run NAME]

SIGNOFF_DIR holds sign-off's report.json and power/instances.tsv, NETLIST is the routed Verilog
netlist that sign-off read, and CLOCK_ACTIVITY is the output of make clock-activity. Registers,
clock gates and macros are grouped by their instance names. The logic and repair cells of a flat
netlist have no unit in their names, so each takes the group that most of its loads belong to,
and a cell that drives no grouped cell takes the group of its drivers.
"""

import argparse
import collections
import csv
import json
import re
import sys

KINDS = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("leakage, counted within those", "leakage_power_mw"),
    ("total", "power_mw"),
]

GROUPS = [
    ("register file", r"u_regfile\."),
    ("weight buffer W0", r"u_wbuf0\."),
    ("weight buffer W1", r"u_wbuf1\."),
    ("weight buffer W2", r"u_wbuf2\."),
    ("reference buffer R0", r"u_rbuf0\."),
    ("reference buffer R1", r"u_rbuf1\."),
    ("bin buffer B0", r"u_bbuf0\."),
    ("bin buffer B1", r"u_bbuf1\."),
    ("GRU memory G", r"u_gmem\."),
    ("stream input", r"u_stream_in\."),
    ("stream output", r"u_stream_out\."),
    ("GRU and its lanes", r"u_gru\."),
    ("complex lanes", r"(lanes\[|u_lane_gate\.)"),
    ("feature unit", r"(u_feature\.|u_feature_gate\.)"),
    ("reciprocal", r"u_recip\."),
    ("step", r"u_step\."),
    ("scaler", r"u_scaler\."),
    ("sequencer", r"u_seq\."),
    ("configuration", r"u_config\."),
    ("clock tree buffers", r"(clkbuf_|clkload|delaybuf)"),
    ("hold buffers", r"hold[0-9]"),
]
REST = "the rest"
# cells that a flat netlist names after their register, with no unit in the name
NAMED = re.compile(r"(\$_|_reg\b|\[\d+\]$|^(u_|lanes\[|clkbuf_|clkload|delaybuf|hold[0-9]))")
OUTPUTS = {"Y", "YN", "Q", "QN", "GCLK", "CON", "SN", "CO", "S"}


def group_of(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    return None


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "inout", "endmodule"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin_match in pin.finditer(pins):
            connections[pin_match.group(1)] = pin_match.group(2).lstrip("\\")
        cells[name] = (master, connections)
    return cells


def clock_sources(cells):
    """Clock gate (or None for an ungated clock) that each flop's clock comes through."""
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin_name, net in connections.items():
            if pin_name in OUTPUTS or pin_name.startswith("rd_out"):
                drivers[net] = name
    sources = {}
    for name, (master, connections) in cells.items():
        net = connections.get("CLK") or connections.get("clk")
        if net is None or master.startswith("ICG"):
            continue
        seen = 0
        gate = None
        while net in drivers and seen < 64:
            driver = drivers[net]
            driver_master, driver_connections = cells[driver]
            if driver_master.startswith("ICG"):
                gate = driver
                break
            if not re.match(r"(BUF|INV|CKINV|HB)", driver_master):
                break
            net = driver_connections.get("A")
            seen += 1
        sources[name] = gate
    return sources


def assign_groups(cells):
    groups = {}
    for name in cells:
        label = group_of(name)
        if label is not None:
            groups[name] = label
        elif NAMED.search(name) and not name.startswith("_"):
            groups[name] = REST
    loads = collections.defaultdict(list)
    driven_by = collections.defaultdict(list)
    driver_of = {}
    for name, (master, connections) in cells.items():
        for pin_name, net in connections.items():
            if pin_name in OUTPUTS:
                driver_of[net] = name
    for name, (master, connections) in cells.items():
        for pin_name, net in connections.items():
            if pin_name in OUTPUTS:
                continue
            driver = driver_of.get(net)
            if driver is not None:
                loads[driver].append(name)
                driven_by[name].append(driver)
    for neighbours in (loads, driven_by):
        changed = True
        while changed:
            changed = False
            for name in cells:
                if name in groups:
                    continue
                votes = collections.Counter(groups[other] for other in neighbours.get(name, ()) if other in groups)
                votes.pop(REST, None)
                if votes:
                    groups[name] = votes.most_common(1)[0][0]
                    changed = True
    for name in cells:
        groups.setdefault(name, REST)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    missing = [key for _, key in KINDS if key not in figures]
    if missing:
        sys.exit(f"FAIL sign-off figures missing: {', '.join(missing)}")

    power = {}
    with open(f"{args.signoff}/power/instances.tsv") as file:
        reader = csv.DictReader(file, delimiter="\t")
        fields = reader.fieldnames or []
        name_field = next((f for f in fields if f.lower() in ("instance", "name", "inst")), None)
        total_field = next((f for f in fields if "total" in f.lower()), None)
        if name_field is None or total_field is None:
            sys.exit(f"FAIL instances.tsv columns not understood: {fields}")
        for row in reader:
            power[row[name_field].lstrip("\\")] = float(row[total_field])
    scale = 1.0
    if "(w)" in total_field.lower() or total_field.lower().endswith("_w"):
        scale = 1e3

    activity = {}
    core_edges = None
    for line in open(args.activity):
        parts = line.split()
        if len(parts) != 3 or parts[0] != "ACTIVITY":
            sys.exit(f"FAIL unparsed activity line: {line.strip()}")
        if parts[1] == "core_clk":
            core_edges = int(parts[2])
        else:
            gate = re.sub(r"^aec_tb\.dut\.", "", parts[1])
            gate = re.sub(r"\.activity$", "", gate)
            activity[gate] = int(parts[2])
    if not core_edges:
        sys.exit("FAIL no core_clk edges in the activity file")

    cells = read_netlist(args.netlist)
    # the netlist leaves out fill, tap and end cells
    unknown = [name for name in power if name not in cells and not name.startswith(("FILLER", "TAP_", "PHY_"))]
    if unknown:
        sys.exit(f"FAIL {len(unknown)} of {len(power)} powered instances are not in the netlist, e.g. {unknown[:3]}")
    groups = assign_groups(cells)
    sources = clock_sources(cells)

    rows = collections.OrderedDict((label, {"cells": 0, "flops": 0, "gates": 0, "macro_mw": 0.0, "mw": 0.0,
                                            "clock": []}) for label, _ in GROUPS)
    rows[REST] = {"cells": 0, "flops": 0, "gates": 0, "macro_mw": 0.0, "mw": 0.0, "clock": []}
    for name, (master, connections) in cells.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith(("FILLER", "TAP_", "PHY_")):
            continue
        row = rows[groups[name]]
        mw = power.get(name, 0.0) * scale
        if master.startswith("fakeram"):
            row["macro_mw"] += mw
            gate = sources.get(name)
            row["macro_clock"] = activity.get(gate, core_edges) / core_edges if gate else 1.0
            continue
        row["cells"] += 1
        row["mw"] += mw
        if master.startswith("ICG"):
            row["gates"] += 1
        elif re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
            row["flops"] += 1
            gate = sources.get(name)
            if gate is None:
                row["clock"].append(1.0)
            else:
                key = gate
                if key not in activity:
                    sys.exit(f"FAIL no activity for clock gate {gate}")
                row["clock"].append(activity[key] / core_edges)

    run = f" ({args.run})" if args.run else ""
    print(f"Power by kind{run}")
    print()
    print("| Kind | mW |")
    print("| --- | --- |")
    for label, key in KINDS:
        print(f"| {label} | {figures[key]:.2f} |")
    print()
    print(f"Power by group{run}")
    print()
    print("| Group | Cells | Flops | Clock gates | Cells' mW | Macro mW | Flops' clock runs | Macro clock runs |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- |")
    total = 0.0
    for label, row in rows.items():
        share = f"{100 * sum(row['clock']) / len(row['clock']):.1f}%" if row["clock"] else ""
        macro = f"{row['macro_mw']:.2f}" if row["macro_mw"] else ""
        macro_share = f"{100 * row['macro_clock']:.1f}%" if "macro_clock" in row else ""
        print(f"| {label} | {row['cells']} | {row['flops']} | {row['gates']} | {row['mw']:.2f} | {macro} | {share} | {macro_share} |")
        total += row["mw"] + row["macro_mw"]
    print()
    print(f"sum of instances {total:.2f} mW against sign-off's total {figures['power_mw']:.2f} mW; "
          f"the difference, {figures['power_mw'] - total:.2f} mW, is the macros' stated power, which no instance carries")


if __name__ == "__main__":
    main()
