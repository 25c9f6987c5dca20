#!/usr/bin/env python3
# Sustained-run record

import csv
import json
import re
import sys
from pathlib import Path

FRAMES = 4
PIXELS = FRAMES * 320 * 48
TREADY_LOW_SHARE = (0.25, 0.35)
# Name the four-frame run as sign-off names it, from its plusargs in design.json
try:
    PLUSARGS = [entry for entry in json.load(open("design.json"))["bench"]["plusargs"]
                if "+test=stalls" in entry.split()]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"sustained run: cannot read the bench runs of design.json: {error}")
if len(PLUSARGS) != 1:
    sys.exit(f"sustained run: design.json holds {len(PLUSARGS)} runs of test=stalls, expected 1")
RUN_NAME = ",".join(word.lstrip("+") for word in PLUSARGS[0].split())
RUNS = [
    ("RTL", f"bench/run.{RUN_NAME}.log"),
    ("netlist", f"gatesim/final/run.{RUN_NAME}.seed1.log"),
]
COUNTS = ["seed", "stagger", "cycles", "tready_low", "held", "pixels", "expected", "lost",
          "repeated", "wrong", "frames"]


def read_run(name, path):
    """Figures and verdict of one log; a log that cannot be read ends the script."""
    if not path.is_file():
        sys.exit(f"sustained run: {name} log {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    records = [line for line in lines if line.startswith("SUSTAINED ")]
    if len(records) != 1:
        sys.exit(f"sustained run: {name} log {path} holds {len(records)} SUSTAINED lines, "
                 "expected 1")
    fields = dict(re.findall(r"(\w+)=(\S+)", records[0]))
    missing = [key for key in COUNTS + ["first", "params"] if key not in fields]
    if missing:
        sys.exit(f"sustained run: {name} record lacks {', '.join(missing)}: {records[0]}")
    try:
        run = {key: int(fields[key]) for key in COUNTS}
        run["first"] = [int(value) for value in fields["first"].split(",")]
    except ValueError:
        sys.exit(f"sustained run: {name} record has a field that is not a number: {records[0]}")
    run["params"] = fields["params"].split(",")

    # The bench's own lines end with its verdict; the simulator's summary follows
    bench_lines = [line for line in lines
                   if line.strip() and not line.startswith(("- ", "SIGNOFF ", "%"))]
    run["bench_pass"] = bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and \
        not any(line.startswith("BENCH FAIL") for line in lines)
    return run


def misses(run):
    """Every figure of a run that fails its bar."""
    found = []
    if not run["bench_pass"]:
        found.append("no BENCH PASS")
    if run["frames"] != FRAMES or len(run["first"]) != FRAMES or len(run["params"]) != FRAMES:
        found.append(f"{run['frames']} frames, expected {FRAMES}")
    if run["expected"] != PIXELS:
        found.append(f"{run['expected']} pixels expected, the run has {PIXELS}")
    if run["pixels"] != run["expected"]:
        found.append(f"{run['pixels']} of {run['expected']} pixels checked")
    for key in ["lost", "repeated", "wrong"]:
        if run[key] != 0:
            found.append(f"{run[key]} pixels {key}")
    if any(used != "own" for used in run["params"]):
        found.append("parameters " + ",".join(run["params"]))
    share = run["tready_low"] / run["cycles"] if run["cycles"] > 0 else 0.0
    if not TREADY_LOW_SHARE[0] <= share <= TREADY_LOW_SHARE[1]:
        found.append(f"hdr_tready low on {100 * share:.1f}% of cycles")
    if run["held"] == 0:
        found.append("output never held")
    return found


if len(sys.argv) != 3:
    sys.exit("usage: sustained_run.py SIGNOFF_OUTPUT_FOLDER CSV_FILE")
folder = Path(sys.argv[1])
table_path = Path(sys.argv[2])

# Read both logs
runs = []
for name, log in RUNS:
    print(f"sustained run: reading {name} log {folder / log}")
    run = read_run(name, folder / log)
    run["name"] = name
    run["log"] = log
    run["misses"] = misses(run)
    runs.append(run)

# The bench is deterministic, so the netlist must repeat the RTL run cycle for cycle
reference = runs[0]
for run in runs[1:]:
    for key in ["seed", "stagger", "cycles", "tready_low", "held", "first"]:
        if run[key] != reference[key]:
            run["misses"].append(f"{key} differs from the RTL run")

# Print and write the table
header = ["run", "seed", "cycles", "hdr_tready low", "held output", "pixels", "lost", "repeated",
          "parameters", "verdict"]
rows = []
for run in runs:
    verdict = "pass" if not run["misses"] else "FAIL: " + "; ".join(run["misses"])
    parameters = "own set from first pixel" if all(used == "own" for used in run["params"]) \
        else ",".join(run["params"])
    rows.append([run["name"], run["seed"], run["cycles"], run["tready_low"], run["held"],
                 f"{run['pixels']}/{run['expected']}", run["lost"], run["repeated"], parameters,
                 verdict])
widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

table_path.parent.mkdir(parents=True, exist_ok=True)
with table_path.open("w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["run", "log", "seed", "stagger", "cycles", "hdr_tready_low", "held_output",
                     "pixels", "expected", "lost", "repeated", "wrong", "first_pixel_cycles",
                     "parameters", "verdict"])
    for run, row in zip(runs, rows):
        writer.writerow([run["name"], run["log"], run["seed"], run["stagger"], run["cycles"],
                         run["tready_low"], run["held"], run["pixels"], run["expected"],
                         run["lost"], run["repeated"], run["wrong"],
                         " ".join(str(value) for value in run["first"]),
                         " ".join(run["params"]), row[-1]])
print(f"sustained run: table written to {table_path}")

failed = [run["name"] for run in runs if run["misses"]]
if failed:
    sys.exit(f"sustained run: FAIL on {', '.join(failed)}")
print("sustained run: pass")
