#!/usr/bin/env python3
"""Power of the workload in each sequencer state of its first acquisition.

The sign-off's power check takes an optional window ([power] from_ns and to_ns). For each
window that tests/power/state_table.py wrote (IDLE, WAIT, POST and READOUT of the workload's
first acquisition) this script writes a configuration that includes the level's own one and
adds the window, runs the sign-off's power check alone on it, and reads power_mw back. The
top's power_mw counts each slice at the power_mw of the slice run that the top's
configuration names, which is a whole-run figure (or nothing, where that run was not a whole
sign-off run). The top's own power in a window is therefore the sum of its instance table
without the slice instances, which the table lists at 0 W; the script checks that power_mw is
that sum plus four times the named slice figure, or that sum alone, and the block's figure in
a window is the top's own power plus four times the slice's figure in the same window.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

SLICES = 4


def fail(message):
    print(f"power_windows: ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: cannot read {what} ({error})")


def power_of(report_path):
    """power_mw of a run whose power check passed"""
    report = read_json(report_path, "the report")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass ({check.get('status') if check else 'missing'})")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        fail(f"{report_path}: no power_mw figure")
    return float(value)


def top_own(folder, slice_cell):
    """Sum of a top run's instance table without the slice instances, in mW"""
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: cannot read the instance table ({error.strerror})")
    header = lines[0].split("\t") if lines else []
    if "cell" not in header or "total_w" not in header:
        fail(f"{path}:1: no cell or total_w column in {header}")
    cell_at, total_at = header.index("cell"), header.index("total_w")
    total = 0.0
    slices = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        try:
            value = float(fields[total_at])
        except ValueError:
            fail(f"{path}:{number}: total_w {fields[total_at]!r} is not a number")
        if fields[cell_at] == slice_cell:
            slices += 1
            continue
        total += value
    if slices != SLICES:
        fail(f"{path}: {slices} instances of {slice_cell}, not {SLICES}")
    return 1000 * total


def macro_report(root, config):
    """The slice run that a top configuration names in its [[macro]] table"""
    text = open(os.path.join(root, config)).read()
    found = re.findall(r'^report\s*=\s*"([^"]+)"', text, re.MULTILINE)
    if len(found) != 1:
        fail(f"{config}: expected one macro report line, found {len(found)}")
    return os.path.join(root, found[0])


def run_window(root, config, window, out, run):
    """Write the configuration of one window, run the power check on it, return power_mw"""
    name = os.path.splitext(os.path.basename(config))[0]
    label = window["state"].lower() if window else "whole"
    folder = os.path.join(out, f"{name}_{label}")
    if not run:
        return power_of(os.path.join(folder, "report.json")), 0.0
    os.makedirs(out, exist_ok=True)
    wrapper = os.path.join(out, f"{name}_{label}.toml")
    with open(wrapper, "w") as handle:
        handle.write(f"# Written by scripts/power_windows.py: {config} with a power window\n")
        handle.write(f'include = "{config}"\n')
        handle.write(f'name = "{name}_{label}"\n')
        if window:
            handle.write(f"\n[power]\nfrom_ns = {window['from_ns']}\nto_ns = {window['to_ns']}\n")
    start = time.time()
    log = folder + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["signoff", "run", wrapper, "--only", "power", "--out", folder],
                                cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{wrapper}: signoff exited {result.returncode}, see {log}")
    return power_of(os.path.join(folder, "report.json")), time.time() - start


parser = argparse.ArgumentParser(description="Workload power by sequencer state window")
parser.add_argument("--windows", required=True, help="JSON of windows from tests/power/state_table.py")
parser.add_argument("--slice", required=True, help="slice configuration, relative to the root")
parser.add_argument("--top", required=True, help="top configuration, relative to the root")
parser.add_argument("--root", default=".", help="project root whose build folder holds the layouts")
parser.add_argument("--out", required=True, help="folder for the configurations and runs")
parser.add_argument("--jobs", type=int, default=2, help="power runs side by side")
parser.add_argument("--json", help="write the figures to this file")
parser.add_argument("--no-run", action="store_true", help="read the runs already in --out instead of running them")
arguments = parser.parse_args()

data = read_json(arguments.windows, "the windows")
windows = data.get("windows")
if not isinstance(windows, list) or [w.get("state") for w in windows] != ["IDLE", "WAIT", "POST", "READOUT"]:
    fail(f"{arguments.windows}: expected the windows IDLE, WAIT, POST, READOUT")
for window in windows:
    if not (isinstance(window.get("from_ns"), (int, float)) and isinstance(window.get("to_ns"), (int, float))
            and window["to_ns"] > window["from_ns"]):
        fail(f"{arguments.windows}: window {window} has no positive length")
root = os.path.abspath(arguments.root)
out = os.path.abspath(arguments.out)
for config in (arguments.slice, arguments.top):
    if not os.path.isfile(os.path.join(root, config)):
        fail(f"{os.path.join(root, config)}: no such configuration")
slice_whole = power_of(macro_report(root, arguments.top))

jobs = [(config, window) for config in (arguments.slice, arguments.top) for window in windows]
figures = {}
slices_counted = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    futures = {pool.submit(run_window, root, config, window, out, not arguments.no_run): (config, window["state"])
               for config, window in jobs}
    for future in concurrent.futures.as_completed(futures):
        config, state = futures[future]
        power, seconds = future.result()
        figures[(config, state)] = power
        if config == arguments.top:
            folder = os.path.join(out, f"{os.path.splitext(os.path.basename(config))[0]}_{state.lower()}")
            own = top_own(folder, "acq_slice")
            counted = power - own
            if abs(counted) <= 0.001 * power:
                slices_counted[state] = "not counted"
            elif abs(counted - SLICES * slice_whole) <= 0.001 * power:
                slices_counted[state] = f"counted at {slice_whole:.3f} mW each"
            else:
                fail(f"{config} {state}: power_mw {power:.3f} is neither the top's own {own:.3f} mW nor that "
                     f"plus {SLICES} x {slice_whole:.3f} mW")
            figures[("own", state)] = own
        print(f"power_windows: {config} {state}: {power:.3f} mW ({seconds:.0f} s)", flush=True)

rows = []
for window in windows:
    state = window["state"]
    slice_mw = figures[(arguments.slice, state)]
    own = figures[("own", state)]
    rows.append({"state": state, "from_ns": window["from_ns"], "to_ns": window["to_ns"],
                 "slice_mw": slice_mw, "top_own_mw": own, "block_mw": own + SLICES * slice_mw,
                 "top_report_mw": figures[(arguments.top, state)], "slices_in_top_report": slices_counted[state]})
print(f"Root {root}; the slice run that the top names: {slice_whole:.3f} mW; in the top's reports the slices "
      f"were {', '.join(sorted(set(slices_counted.values())))}")
print(f"{'state':8s} {'window ns':>21s} {'slice mW':>9s} {'top own mW':>11s} {'block mW':>9s}")
for row in rows:
    print(f"{row['state']:8s} {row['from_ns']:10.3f}-{row['to_ns']:10.3f} {row['slice_mw']:9.3f} "
          f"{row['top_own_mw']:11.3f} {row['block_mw']:9.3f}")
if arguments.json:
    with open(arguments.json, "w") as handle:
        json.dump({"root": root, "slice_whole_mw": slice_whole, "rows": rows}, handle, indent=1)
