"""Key the flow's stages on the content of their inputs.

OpenROAD-flow-scripts rebuilds a stage when an input is newer than its result, so a fresh checkout
redoes everything, and a hook that changed is not seen at all. restore gives every stage whose
inputs are unchanged a fresh date, and removes the results of the first changed stage and all later
ones. record stores the keys of the stages that have results.
"""
import hashlib
import json
import pathlib
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

STAGES = [
    ("synth", ["design.json", "constraints/func.sdc", "flow/config.mk", "flow/flow.mk",
               "flow/synth_registers.tcl"],
     ["clock_period.txt", "mem.json", "1_*"]),
    ("floorplan", ["flow/pins.tcl", "flow/macros.tcl", "flow/regions.tcl",
                   "flow/pdn.tcl", "flow/scan_swap.tcl"], ["2_*"]),
    ("place", ["flow/scan_stitch.tcl", "flow/place_checks.tcl", "flow/scan_enable.tcl",
               "flow/place_repair.tcl", "flow/place_report.tcl", "constraints/groups.sdc"],
     ["3_*", "scan_chains.txt"]),
    ("cts", ["flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/clock_wires.tcl", "flow/macro_clocks.tcl"],
     ["4_*"]),
    ("route", ["flow/grt_pre.tcl"], ["5_*", "route.guide"]),
    ("final", ["flow/final_pre.tcl"], ["6_1_*", "log:6_report.log", "6_final*"]),
]


def stage_keys():
    rtl = json.loads((ROOT / "design.json").read_text())["files"]
    key = hashlib.sha256()
    keys = []
    for index, (name, inputs, _) in enumerate(STAGES):
        files = inputs + (rtl if index == 0 else [])
        for path in files:
            key.update(path.encode())
            key.update((ROOT / path).read_bytes())
        keys.append((name, key.hexdigest()))
    return keys


def outputs(results, patterns):
    logs = results.parents[3] / "logs" / results.parent.parent.name / results.parent.name / results.name
    found = []
    for pattern in patterns:
        folder = logs if pattern.startswith("log:") else results
        found += sorted(p for p in folder.glob(pattern.removeprefix("log:")) if p.is_file())
    return found


def restore(results):
    now = time.time()
    changed = False
    for (name, key), (_, _, patterns) in zip(stage_keys(), STAGES):
        files = outputs(results, patterns)
        stamp = results / f".key-{name}"
        if not changed and files and stamp.exists() and stamp.read_text().strip() == key:
            # later stages get later dates, so that make sees each result newer than the one before
            for path in files:
                now += 0.01
                pathlib.os.utime(path, (now, now))
            print(f"stage {name}: inputs unchanged, {len(files)} results kept")
            continue
        changed = True
        for path in files:
            path.unlink()
        if stamp.exists():
            stamp.unlink()
        if files:
            print(f"stage {name}: inputs changed or unkeyed, {len(files)} results removed")


def record(results):
    for (name, key), (_, _, patterns) in zip(stage_keys(), STAGES):
        stamp = results / f".key-{name}"
        if outputs(results, patterns):
            stamp.write_text(key + "\n")
        elif stamp.exists():
            stamp.unlink()


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("restore", "record"):
        sys.exit("usage: stages.py restore|record RESULTS_DIR")
    results_dir = pathlib.Path(sys.argv[2])
    results_dir.mkdir(parents=True, exist_ok=True)
    {"restore": restore, "record": record}[sys.argv[1]](results_dir)
