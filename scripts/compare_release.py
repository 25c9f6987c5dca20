#!/usr/bin/env python3
# Release comparison table

import json
import os
import re
import sys
from pathlib import Path

SLACK_PS = 10
CLOCK_PS = 5


def fail(message):
    print(f"Compare: FAIL: {message}")
    sys.exit(1)


def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.exists():
        fail(f"no {path}")
    return json.loads(path.read_text())


def read_line(path, pattern):
    path = Path(path)
    if not path.exists():
        fail(f"no {path}")
    for line in path.read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            return match
    fail(f"no line matching '{pattern}' in {path}")


def clock_figures(checks):
    figures = {}
    for clock in ("clk", "pclk"):
        match = read_line(Path(checks) / "clock_tree.log",
                          rf"^{clock}\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+PASS")
        for name, value in zip(("min", "mean", "max", "skew"), match.groups()):
            figures[f"{clock} {name} ns"] = float(value)
    return figures


def broadcast_figures(checks):
    figures = {}
    for name in ("stall enable", "frame parameters"):
        match = read_line(Path(checks) / "broadcast.log",
                          rf"^{name}\s+\d+\s+(\d+)\s+\d+\s+(\d+)\s+\d+\s+([-\d.]+)\s+([\d.]+)\s")
        nets, loads, slack, slew = match.groups()
        figures[f"{name} slack ns"] = float(slack)
        figures[f"{name} slew ns"] = float(slew)
        figures[f"{name} nets"] = int(nets)
        figures[f"{name} loads"] = int(loads)
    match = read_line(Path(checks) / "sram_loads.log", r"^SRAM load check: PASS, \d+ pins, worst ([\d.]+) pF")
    figures["worst SRAM read pin pF"] = float(match.group(1))
    return figures


base = read_report(os.environ["BASE"])
new = read_report(os.environ["NEW"])
print(f"Compare: {os.environ['BASE_RUN']} ({base['verdict']}) against {os.environ['NEW_RUN']} ({new['verdict']})")

rows = []
for key in sorted(base["figures"]):
    if re.match(r"^(setup|hold)_slack_(func|shift)_", key):
        rows.append((key.replace("_slack_", " slack ").replace("_ns", " ns"), base["figures"][key],
                     new["figures"].get(key), SLACK_PS))
for key in sorted(base["figures"]):
    if key.startswith("clock_arrival_") and "_func_" in key:
        rows.append((key.replace("_ns", " ns"), base["figures"][key], new["figures"].get(key), CLOCK_PS))
base_clock = clock_figures(os.environ["BASE_CHECKS"])
new_clock = clock_figures(os.environ["NEW_CHECKS"])
for key in base_clock:
    rows.append((key, base_clock[key], new_clock[key], CLOCK_PS))
base_broadcast = broadcast_figures(os.environ["BASE_CHECKS"])
new_broadcast = broadcast_figures(os.environ["NEW_CHECKS"])
for key in base_broadcast:
    rows.append((key, base_broadcast[key], new_broadcast[key], None))
for key in ("placed_cells", "logic_cells", "cell_area_um2", "wire_length_um", "vias", "router_violations",
            "drc_violations", "ir_drop_mv", "power_mw", "clock_power_mw", "leakage_power_mw"):
    if key not in base["figures"]:
        fail(f"{key} missing from the base report")
    rows.append((key, base["figures"][key], new["figures"].get(key), None))
for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
    rows.append((key, None, new["figures"].get(key), None))

missing = [name for name, _, value, _ in rows if value is None]
if missing:
    fail(f"figures missing from the new report: {', '.join(missing)}")


def text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.4f}" if abs(value) < 100 else f"{value:.1f}"
    return str(value)


moved = 0
width = max(len(row[0]) for row in rows)
print(f"{'figure':{width}s}  {'base':>12s}  {'new':>12s}  {'change':>10s}  judged")
for name, old, value, tolerance in rows:
    change = "" if old is None else text(value - old)
    verdict = ""
    if tolerance is not None:
        within = abs(value - old) * 1000 <= tolerance + 1e-9
        verdict = f"within {tolerance} ps" if within else f"MOVED beyond {tolerance} ps"
        moved += not within
    print(f"{name:{width}s}  {text(old):>12s}  {text(value):>12s}  {change:>10s}  {verdict}")

statuses = {name: check["status"] for name, check in new["checks"].items()}
failed = [name for name, status in statuses.items() if status.lower() not in ("pass", "n/a", "na")]
print(f"Compare: {len(statuses)} checks in the new report, not passed: {', '.join(failed) or 'none'}")
print(f"Compare: {moved} judged figures moved beyond their tolerance")
