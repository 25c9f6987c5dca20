#!/usr/bin/env python3
# Integration note figures

import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import time

import sram_access_power

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = "4"
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "pclk")
STDCELL_LIBS = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM_SUFFIXES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAMS = ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
VIEW_STEPS = (
    ("slow corner views", "slow.log"),
    ("fast corner views", "fast.log"),
    ("functional SDC", "func.log"),
    ("shift SDC", "shift.log"),
    ("view check", "check.log"),
    ("model check, slow", "compare_slow.log"),
    ("model check, fast", "compare_fast.log"),
)
NUMBER = r"-?\d+(?:\.\d+)?"


class Failure(Exception):
    pass


def progress(message):
    print(f"Integration figures: {message}", file=sys.stderr, flush=True)


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f"cannot read {what} {path}")
    return path


def read_text(path, what):
    with open(readable(path, what), encoding="utf-8", errors="replace") as stream:
        return stream.read()


def read_lines(path, what):
    return read_text(path, what).splitlines()


def last_line(path, what):
    lines = [line for line in read_lines(path, what) if line.strip()]
    if not lines:
        raise Failure(f"{what} {path} is empty")
    return lines[-1].rstrip()


def only_match(pattern, lines, what, flags=0):
    found = [match for match in (re.search(pattern, line, flags) for line in lines) if match]
    if len(found) != 1:
        raise Failure(f"{what}: expected one line matching /{pattern}/, found {len(found)}")
    return found[0]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header] + rows:
        lines.append("  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append(rule)
    lines.append(rule)
    return lines


def span(values, signed=False, digits=3):
    text = "{:+.%df}" % digits if signed else "{:.%df}" % digits
    low, high = text.format(min(values)), text.format(max(values))
    return low if low == high else f"{low} to {high}"


def bus_ranges(names):
    bits = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits.setdefault(name, [])
    parts = []
    for bus, indices in sorted(bits.items()):
        if not indices:
            parts.append(bus)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts += [f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]" for low, high in runs]
    return ", ".join(parts)


def run_openroad(script, environment, what, accept=None):
    started = time.monotonic()
    name = os.path.relpath(script, REPO) if script.startswith(REPO) else os.path.basename(script)
    progress(f"running {name} for {what}")
    env = dict(os.environ, THREADS=THREADS, **environment)
    with tempfile.TemporaryDirectory(prefix="integration_figures_") as work:
        try:
            result = subprocess.run(
                ["openroad", "-no_splash", "-threads", THREADS, "-exit", script],
                cwd=work, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                text=True, errors="replace", timeout=1800)
        except FileNotFoundError:
            raise Failure("openroad is not on the PATH")
        except subprocess.TimeoutExpired:
            raise Failure(f"{what}: openroad did not finish within 1800 s")
    lines = result.stdout.splitlines()
    progress(f"{what} took {time.monotonic() - started:.0f} s, exit code {result.returncode}")
    if result.returncode != 0 and not (accept and accept(result.returncode, lines)):
        reasons = [line for line in lines if line.startswith(("FAIL", "[ERROR", "Error"))] or lines[-3:]
        raise Failure(f"{what}: openroad exited with {result.returncode} ({'; '.join(reasons)})")
    return lines


def corner_libraries(build, corner):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the kit's libraries cannot be found")
    stdcell = readable(os.path.join(flow_home, "platforms/ihp-sg13g2/lib", STDCELL_LIBS[corner]),
                       f"{corner} standard cell library")
    srams = [readable(os.path.join(build, "flow/lib", f"{sram}_{SRAM_SUFFIXES[corner]}.lib"), f"{corner} SRAM library")
             for sram in SRAMS]

    # Check that the views were written with the same libraries
    log = os.path.join(build, "flow/views", f"{corner}.log")
    used = sorted(os.path.basename(match.group(1)) for match in
                  (re.match(r"Views: reading (\S+\.lib)$", line) for line in read_lines(log, "views log")) if match)
    wanted = sorted(os.path.basename(path) for path in [stdcell] + srams)
    if used != wanted:
        raise Failure(f"{log} read the libraries {used}, not {wanted}")
    return stdcell, srams


def paths(build):
    views = os.path.join(build, "flow/views")
    return {
        "odb": os.path.join(build, "flow/results/ihp-sg13g2/gila_hdr/base/6_final.odb"),
        "views": views,
        "report": os.path.join(build, "signoff/gila_hdr/report.json"),
        "logs": os.path.join(build, "flow/logs"),
        "scan_log": os.path.join(build, "checks/scan_shift.log"),
        "spef": {corner: os.path.join(views, f"gila_hdr_{corner}.spef") for corner in CORNERS},
        "lib": {corner: os.path.join(views, f"gila_hdr_{corner}.lib") for corner in CORNERS},
        "compare_log": {corner: os.path.join(views, f"compare_{corner}.log") for corner in CORNERS},
        "compare_csv": {corner: os.path.join(views, f"compare_{corner}.csv") for corner in CORNERS},
        "view_comparison": os.path.join(views, "compare_views.json"),
    }


def signoff_report(files):
    try:
        return json.loads(read_text(files["report"], "sign-off report"))
    except json.JSONDecodeError as error:
        raise Failure(f"{files['report']} is not JSON: {error}")


def report_figure(report, check, name):
    try:
        value = report["checks"][check]["figures"][name]["value"]
    except (KeyError, TypeError):
        raise Failure(f"the sign-off report has no checks.{check}.figures.{name}")
    if not isinstance(value, (int, float)):
        raise Failure(f"the sign-off report gives checks.{check}.figures.{name} as {value!r}")
    return value


# Liberty model pins

def liberty_pins(path):
    pins = {}
    stack = []
    unit = None
    for number, line in enumerate(read_lines(path, "timing model"), 1):
        text = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$', text)
        if group:
            stack.append((group.group(1), group.group(2)))
            if group.group(1) == "pin":
                pins[group.group(2)] = {"direction": None, "capacitance": None, "arcs": 0}
            continue
        if text == "}":
            if not stack:
                raise Failure(f"{path} line {number}: unbalanced brace")
            stack.pop()
            continue
        if "{" in text or "}" in text:
            raise Failure(f"{path} line {number}: cannot read '{text}'")
        unit_match = re.match(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if unit_match:
            unit = unit_match.group(1).lower()
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;$', text)
        if not attribute or not stack:
            continue
        name, value = attribute.groups()
        kinds = [kind for kind, _ in stack]
        if kinds[-1] == "pin":
            pin = pins[stack[-1][1]]
            if name == "direction":
                pin["direction"] = value
            elif name == "capacitance":
                pin["capacitance"] = float(value)
        elif kinds[-1] == "timing" and len(kinds) >= 2 and kinds[-2] == "pin" and name == "timing_type":
            pins[stack[-2][1]]["arcs"] += 1
    if stack:
        raise Failure(f"{path} ends inside group {stack[-1][0]}({stack[-1][1]})")
    if unit not in ("pf", "ff"):
        raise Failure(f"{path} has no capacitive_load_unit of 1 pF or 1 fF")
    scale = 1000.0 if unit == "pf" else 1.0
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output") or pin["capacitance"] is None:
            raise Failure(f"{path}: pin {name} has no direction or capacitance")
        pin["fF"] = pin["capacitance"] * scale
    return pins


# Sections

def pin_table(build, files):
    odb = readable(files["odb"], "final database")
    lines = run_openroad(os.path.join(REPO, "scripts/pin_table.tcl"), {"ODB": odb}, "the pin table")
    starts = [index for index, line in enumerate(lines) if line.startswith("Pin table: ")]
    if not starts or lines[-1] != "Pin table: PASS":
        raise Failure("pin_table.tcl printed no table or did not end with 'Pin table: PASS'")
    return lines[starts[0]:]


# measure_clock_tree.tcl exits with 1 when a clock misses the insertion or
# skew limit. That exit is a finding, so it is accepted when both clocks
# were measured and nothing else failed.
def limits_only(code, lines):
    return (code == 1 and bool(lines) and not any(line.startswith("FAIL") for line in lines)
            and re.match(r"Clock tree check: FAIL, \d+ misses", lines[-1]) is not None)


def clock_table(build, files):
    odb = readable(files["odb"], "final database")
    rows = []
    notes = []
    for corner in CORNERS:
        stdcell, srams = corner_libraries(build, corner)
        spef = readable(files["spef"][corner], "view SPEF")

        # Time the tree with the corner's libraries
        lines = run_openroad(os.path.join(REPO, "scripts/measure_clock_tree.tcl"),
                             {"ODB": odb, "SPEF": spef, "STDCELL_LIB": stdcell, "SRAM_LIBS": " ".join(srams)},
                             f"the {corner} clock tree", accept=limits_only)
        only_match(rf"^Timing setup: reading .*{re.escape(STDCELL_LIBS[corner])}$", lines, f"{corner} clock tree")
        only_match(r"^Timing setup: \d+ drivers without parasitics, 0 of them with loads, 0 partly annotated$",
                   lines, f"{corner} clock tree annotation")
        measured = {}
        for line in lines:
            match = re.match(rf"^(\S+)\s+(\d+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(PASS|FAIL)\s+(.+) / (.+)$",
                             line)
            if match and match.group(1) in CLOCKS:
                measured[match.group(1)] = match.groups()
        verdict = only_match(r"^Clock tree check: .*$", lines, f"{corner} clock tree verdict").group(0)
        notes.append(f"{corner}: {verdict}")

        # Read the model's tree path and pin load
        log = read_lines(files["compare_log"][corner], "model check log")
        header = only_match(r"^clock\s+sinks\s+min\s+mean\s+max\s+skew\s+model clock tree path \(min, max\)$",
                            log, f"{corner} model check clock table")
        start = log.index(header.string)
        tree_paths = {}
        for line in log[start + 1:]:
            if not line.strip():
                break
            match = re.match(rf"^(\S+)\s+\d+(?:\s+{NUMBER}){{4}}\s+({NUMBER}), ({NUMBER})$", line)
            if not match:
                raise Failure(f"{files['compare_log'][corner]}: cannot read '{line}'")
            tree_paths[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        pins = liberty_pins(files["lib"][corner])

        for clock in CLOCKS:
            if clock not in measured:
                raise Failure(f"measure_clock_tree.tcl printed no row for {clock} at the {corner} corner")
            if clock not in tree_paths:
                raise Failure(f"{files['compare_log'][corner]} gives no model clock tree path for {clock}")
            if clock not in pins:
                raise Failure(f"{files['lib'][corner]} has no pin {clock}")
            _, registers, macros, earliest, mean, latest, skew, result, first, last = measured[clock]
            rows.append([clock, corner, int(registers) + int(macros), earliest, mean, latest, skew,
                         span(tree_paths[clock]), f"{pins[clock]['fF'] / 1000:.3f}", result])
            notes.append(f"{corner} {clock}: {registers} registers and {macros} SRAMs, "
                         f"earliest {first}, latest {last}")
    lines = table(["clock", "corner", "sinks", "earliest (ns)", "mean (ns)", "latest (ns)", "skew (ns)",
                   "model tree path (ns)", "pin load (pF)", "limits"], rows)
    lines.append("")
    lines.append("Earliest, mean, latest and skew: measure_clock_tree.tcl with the corner's view SPEF and libraries.")
    lines.append("Model tree path: 'model clock tree path' table of compare_<corner>.log. "
                 "Pin load: clock pin capacitance of gila_hdr_<corner>.lib.")
    lines.append("Limits: measure_clock_tree.tcl's verdict against 2.7 ns insertion and 0.6 ns skew, "
                 "which the specification sets for the slow corner only.")
    return lines + notes


def mean_arrival(build, files):
    odb = readable(files["odb"], "final database")
    report = signoff_report(files)
    means = {}
    with tempfile.TemporaryDirectory(prefix="integration_figures_") as work:
        # Measure with the sign-off's procedure that the constraints use
        script = os.path.join(work, "mean_arrival.tcl")
        with open(script, "w") as stream:
            stream.write(
                f"if {{[catch {{source {{{os.path.join(REPO, 'scripts/slow_corner.tcl')}}}}} message]}} {{\n"
                "  puts \"FAIL  $message\"\n  exit 1\n}\n"
                f"foreach clock {{{' '.join(CLOCKS)}}} {{\n"
                "  if {[catch {mean_clock_arrival $clock} value]} {\n"
                "    puts \"FAIL  mean_clock_arrival $clock: $value\"\n    exit 1\n  }\n"
                "  puts [format \"Mean arrival: %s %.4f\" $clock $value]\n}\n")
        for corner in CORNERS:
            stdcell, srams = corner_libraries(build, corner)
            lines = run_openroad(script, {"ODB": odb, "SPEF": readable(files["spef"][corner], "view SPEF"),
                                          "STDCELL_LIB": stdcell, "SRAM_LIBS": " ".join(srams)},
                                 f"the {corner} mean register clock arrival")
            only_match(r"^Timing setup: \d+ drivers without parasitics, 0 of them with loads, 0 partly annotated$",
                       lines, f"{corner} mean arrival annotation")
            for clock in CLOCKS:
                value = float(only_match(rf"^Mean arrival: {clock} ({NUMBER})$", lines,
                                         f"{corner} mean arrival of {clock}").group(1))
                if value <= 0:
                    raise Failure(f"mean_clock_arrival gives {value} for {clock} at the {corner} corner, "
                                  "so the clock is not propagated")
                means[clock, corner] = value
    rows = []
    for clock in CLOCKS:
        row = [clock] + [f"{means[clock, corner]:.3f}" for corner in CORNERS]
        row += [f"{report_figure(report, 'clocks', f'clock_arrival_{clock}_func_{SIGNOFF_CORNERS[corner]}_ns'):.3f}"
                for corner in CORNERS]
        rows.append(row)
    lines = table(["clock", "slow (ns)", "fast (ns)", "sign-off slow (ns)", "sign-off fast (ns)"], rows)
    lines.append("")
    lines.append("slow and fast: mean_clock_arrival of the sign-off's sdc.tcl, read in the constraints, "
                 "over the registers with the corner's view SPEF and libraries.")
    lines.append("sign-off: clock_arrival_<clock>_func_<corner>_ns of report.json, with the sign-off's own extraction.")
    return lines


def model_pin_loads(build, files):
    path = files["lib"]["slow"]
    pins = liberty_pins(path)
    groups = [
        ("``lexp_*``, ``sexp_*``", lambda name, pin: name.startswith(("lexp_", "sexp_"))),
        ("``hdr_*``", lambda name, pin: name.startswith("hdr_")),
        ("``apb_*`` inputs", lambda name, pin: name.startswith("apb_") and pin["direction"] == "input"),
        ("``apb_*`` outputs", lambda name, pin: name.startswith("apb_") and pin["direction"] == "output"),
        ("``scan_in[0]``, ``scan_out[0]``", lambda name, pin: name in ("scan_in[0]", "scan_out[0]")),
        ("``scan_in[7:1]``, ``scan_out[7:1]``",
         lambda name, pin: re.fullmatch(r"scan_(in|out)\[[1-7]\]", name) is not None),
        ("``rst_n``", lambda name, pin: name == "rst_n"),
        ("``presetn``", lambda name, pin: name == "presetn"),
        ("``test_mode``", lambda name, pin: name == "test_mode"),
        ("``scan_en``", lambda name, pin: name == "scan_en"),
    ]
    members = {label: [] for label, _ in groups}
    for name, pin in pins.items():
        labels = [label for label, belongs in groups if belongs(name, pin)]
        if name in CLOCKS:
            continue
        if len(labels) != 1:
            raise Failure(f"{path}: pin {name} falls into {len(labels)} port groups")
        members[labels[0]].append(name)
    rows = []
    for label, _ in groups:
        if not members[label]:
            raise Failure(f"{path} has no pin of the group {label}")
        rows.append([label, len(members[label]), span([pins[name]["fF"] for name in members[label]], digits=1)])
    lines = table(["ports", "pins", "model pin load (fF)"], rows)

    # Split the APB pins the notes name apart
    unread = [name for name in members["``apb_*`` inputs"] if pins[name]["fF"] == 0]
    tied = [name for name in members["``apb_*`` outputs"] if name.startswith("apb_prdata") and pins[name]["arcs"] == 0]
    timed = [name for name in members["``apb_*`` outputs"] if name not in tied]
    if not tied or not timed:
        raise Failure(f"{path}: {len(tied)} apb_prdata bits without an arc and {len(timed)} other APB outputs")
    lines.append("")
    lines.append(f"APB inputs at 0 fF: {len(unread)} ({bus_ranges(unread) or 'none'})")
    lines.append(f"apb_prdata bits without a timing arc: {len(tied)} ({bus_ranges(tied)}), "
                 f"{span([pins[name]['fF'] for name in tied], digits=1)} fF")
    widest = max(timed, key=lambda name: pins[name]["fF"])
    lines.append(f"largest other APB output: {pins[widest]['fF']:.1f} fF ({widest}, {len(timed)} outputs with arcs)")
    lines.append(f"From {os.path.basename(path)}, pin capacitance.")
    return lines


def ir_drop(build, files):
    report = signoff_report(files)
    try:
        check = report["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
    except (KeyError, TypeError):
        raise Failure("the sign-off report has no checks.ir.items")
    worst_mv = report_figure(report, "ir", "ir_drop_mv")
    worst_percent = report_figure(report, "ir", "ir_drop_pct")
    if worst_percent <= 0:
        raise Failure(f"the sign-off report gives an IR drop of {worst_percent} %")
    supply = worst_mv / worst_percent / 10
    if abs(supply - 1.2) > 0.01:
        raise Failure(f"the IR figures imply a supply of {supply:.3f} V, not 1.2 V")
    drops = {}
    limits = set()
    for rail in ("VDD", "VSS"):
        if f"drop/{rail}" not in items:
            raise Failure(f"the sign-off report has no IR item drop/{rail}")
        text = items[f"drop/{rail}"].get("text", "")
        match = re.match(rf"^({NUMBER}(?:e-?\d+)?) % \(at most ({NUMBER})\), ({NUMBER}) mV at (.+)$", text)
        if not match:
            raise Failure(f"cannot read the IR item drop/{rail}: '{text}'")
        percent, limit, rounded_mv, place = float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4)
        drop_mv = percent * supply * 10

        # The item rounds its mV to few digits, so the percent gives the figure
        if abs(drop_mv - rounded_mv) > max(0.06 * rounded_mv, 0.001):
            raise Failure(f"drop/{rail}: {percent} % of {supply:.2f} V is {drop_mv:.3f} mV, the item says {rounded_mv} mV")
        drops[rail] = (drop_mv, percent, place, items[f"drop/{rail}"].get("status"))
        limits.add(limit)
    if len(limits) != 1:
        raise Failure(f"the IR items give different limits {sorted(limits)}")
    limit = limits.pop()
    worst = max(percent for _, percent, _, _ in drops.values())
    if abs(worst - worst_percent) > 1e-4 or abs(max(mv for mv, _, _, _ in drops.values()) - worst_mv) > 0.002:
        raise Failure(f"the IR items disagree with ir_drop_pct {worst_percent} and ir_drop_mv {worst_mv}")
    power = report_figure(report, "power", "power_mw")
    rows = [["this build", f"{drops['VDD'][0]:.3f}", f"{drops['VSS'][0]:.3f}", f"{worst:.3f}",
             f"{100 * worst / limit:.1f}%"]]
    lines = table(["run", "VDD drop (mV)", "VSS drop (mV)", f"worst (% of {supply:.1f} V)",
                   f"share of the {limit:g}% budget"], rows)
    lines.append("")
    for rail, (drop_mv, percent, place, status) in drops.items():
        lines.append(f"{rail}: {percent} % ({drop_mv:.3f} mV) at {place}, status {status}")
    lines.append(f"left for the drop from the pads: {limit - worst:.3f}% ({(limit - worst) * supply * 10:.1f} mV)")
    lines.append(f"workload power of the sign-off: {power:.1f} mW (checks.power.figures.power_mw)")
    lines.append(f"IR check status: {check.get('status')}; {'; '.join(check.get('notes', []))}")
    return lines


def sram_power(build, files):
    try:
        figures = sram_access_power.estimate(os.path.dirname(files["report"]), os.environ.get("FLOW_HOME"))
    except sram_access_power.EstimateError as error:
        raise Failure(str(error))
    return sram_access_power.report_lines(figures)


def scan_chains(build, files):
    # Read the chains of the final netlist, as the scan check traced them
    stitch = read_text(os.path.join(REPO, "flow/scan_stitch.tcl"), "stitching script")
    counts = {}
    for name in ("chain_count", "pclk_chains"):
        match = re.search(rf"^set {name} (\d+)$", stitch, re.M)
        if not match:
            raise Failure(f"flow/scan_stitch.tcl sets no {name}")
        counts[name] = int(match.group(1))
    path = files["scan_log"]
    chains = {}
    for line in read_lines(path, "scan check log"):
        match = re.match(r"^scan_shift_sim: chain (\d+) traced: (\d+) flops, .*last (\S+)$", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
    if sorted(chains) != list(range(counts["chain_count"])):
        raise Failure(f"{path} traces chains {sorted(chains)}, not 0 to {counts['chain_count'] - 1}")
    if last_line(path, "scan check log").find(": PASS") < 0:
        raise Failure(f"{path} does not end in a pass")
    total = sum(length for length, _ in chains.values())
    rows = [[chain, "pclk" if chain < counts["pclk_chains"] else "clk", chains[chain][0], chains[chain][1]]
            for chain in sorted(chains)]
    rows.append(["all", "both", f"{total:,}", ""])
    lines = table(["chain", "clock", "flops", "last flop"], rows)
    lines.append("")
    lines.append(f"Lengths from {os.path.relpath(path, build)}, the own check scan_shift on the final netlist.")
    lines.append(f"Clocks from flow/scan_stitch.tcl: the first {counts['pclk_chains']} of "
                 f"{counts['chain_count']} chains are pclk chains.")
    return lines


def view_check(build, files):
    path = os.path.join(files["views"], "check.log")
    log = read_lines(path, "view check log")
    size = only_match(rf"^size \(um\)\s+({NUMBER}) x ({NUMBER})\s", log, "view check size row")
    die_width, die_height = float(size.group(1)), float(size.group(2))

    # Read the abstract's obstructions
    line = only_match(r"^View check: obstructions on (.+)$", log, "view check obstructions").group(1)
    obstructions = {}
    for part in line.split("; "):
        match = re.fullmatch(r"(\S+) \((.+)\)", part)
        if not match:
            raise Failure(f"{path}: cannot read the obstruction '{part}'")
        boxes = []
        for box in match.group(2).split(", "):
            values = box.split()
            if len(values) != 4 or not all(re.fullmatch(NUMBER, value) for value in values):
                raise Failure(f"{path}: cannot read the obstruction box '{box}'")
            boxes.append([float(value) for value in values])
        obstructions[match.group(1)] = boxes
    rows = [[layer, ", ".join(" ".join(f"{value:.3f}" for value in box) for box in boxes)]
            for layer, boxes in obstructions.items()]
    lines = table(["layer", "obstruction (x1 y1 x2 y2, um)"], rows)
    top = max(box[3] for boxes in obstructions.values() for box in boxes)
    full_width = all(box[0] == 0 and box[1] == 0 and abs(box[2] - die_width) < 0.001
                     for boxes in obstructions.values() for box in boxes)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the kit's layers cannot be listed")
    tech = read_text(os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"), "technology LEF")
    routing = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING\s*;", tech, re.M)
    if not routing:
        raise Failure("the technology LEF lists no routing layer")
    free = [layer for layer in routing if layer not in obstructions]
    lines.append("")
    lines.append(f"die {die_width:.2f} x {die_height:.2f} um; the obstructions reach y = {top:.2f} um, "
                 f"leaving {die_height - top:.2f} um along the north edge; "
                 f"{'every box starts at the west and south edges and ends at the east edge' if full_width else 'not every box spans the die from west to east'}")
    lines.append(f"routing layers without obstruction: {', '.join(free) or 'none'}")
    lines.append("")

    # Pass the check table through
    header = only_match(r"^item\s+database\s+view\s+result$", log, "view check table header")
    start = log.index(header.string)
    verdict = only_match(r"^View check: (PASS|FAIL).*$", log, "view check verdict")
    end = log.index(verdict.string)
    lines += [row.rstrip() for row in log[start:end + 1]]

    # Name the view files' own lines
    lines.append("")
    for corner in CORNERS:
        log_path = os.path.join(files["views"], f"{corner}.log")
        corner_log = read_lines(log_path, "views log")
        lines.append(only_match(rf"^Views: gila_hdr_{corner}\.spef annotated, .*$", corner_log,
                                f"{corner} SPEF annotation").group(0))
        lines.append(only_match(rf"^Views: wrote \S*gila_hdr_{corner}\.lib \(.*\)$", corner_log,
                                f"{corner} model").group(0))
    return lines


def view_times(build, files):
    stamp = os.path.join(build, "flow/final.done")
    start = os.stat(readable(stamp, "final stage stamp")).st_mtime
    previous = start
    rows = []
    for label, name in VIEW_STEPS:
        path = os.path.join(files["views"], name)
        written = os.stat(readable(path, "views log")).st_mtime
        if written < previous:
            raise Failure(f"{name} was last written before the step ahead of it, so the logs are not of one 'make views'")
        threads = re.search(r"Using (\d+) thread", read_text(path, "views log"))
        rows.append([label, f"{written - previous:.0f}", threads.group(1) if threads else "not logged",
                     f"``{last_line(path, 'views log')}``"])
        previous = written
    rows.append(["every step", f"{previous - start:.0f}", "", f"``{last_line(path, 'views log')}``"])
    lines = table(["step", "seconds", "threads", "last line"], rows)
    lines.append("")
    lines.append("Each step runs from the last write of the log ahead of it, the first from flow/final.done at "
                 f"{datetime.datetime.fromtimestamp(start).strftime('%Y-%m-%d %H:%M:%S')}, "
                 "as the Makefile's views target orders them.")
    return lines


def model_accuracy(build, files):
    rows_of = {}
    for corner in CORNERS:
        path = files["compare_csv"][corner]
        with open(readable(path, "model comparison"), newline="") as stream:
            records = list(csv.reader(stream))
        header = ["corner", "group", "port", "direction", "check", "block_ns", "model_ns", "model_minus_block_ns"]
        if not records or records[0] != header:
            raise Failure(f"{path} does not start with the header {','.join(header)}")
        rows = []
        for number, record in enumerate(records[1:], 2):
            if len(record) != len(header) or record[0] != corner:
                raise Failure(f"{path} line {number}: cannot read {','.join(record)}")
            try:
                values = [float(value) for value in record[5:]]
            except ValueError:
                raise Failure(f"{path} line {number}: cannot read {','.join(record)}")
            if abs(values[1] - values[0] - values[2]) > 0.0002:
                raise Failure(f"{path} line {number}: model less block is not {record[7]}")
            rows.append(dict(zip(header[1:5], record[1:5]), block=values[0], model=values[1], difference=values[2]))

        # Hold the table to the log that wrote it
        log = read_lines(files["compare_log"][corner], "model check log")
        written = int(only_match(r"^Model check: wrote \S+ \((\d+) rows\)", log, f"{corner} model check").group(1))
        if written != len(rows):
            raise Failure(f"{path} holds {len(rows)} rows, {os.path.basename(files['compare_log'][corner])} "
                          f"says it wrote {written}")
        if log[-1:] != ["Model check: PASS"]:
            raise Failure(f"{files['compare_log'][corner]} does not end with 'Model check: PASS'")
        rows_of[corner] = rows

    table_rows = [
        ("``lexp_*``, ``sexp_*``", "setup", lambda row: row["group"] == "west streams" and row["check"] == "setup"),
        ("``lexp_*``, ``sexp_*``", "hold", lambda row: row["group"] == "west streams" and row["check"] == "hold"),
        ("``hdr_tready``", "setup", lambda row: row["port"] == "hdr_tready" and row["check"] == "setup"),
        ("``hdr_tready``", "hold", lambda row: row["port"] == "hdr_tready" and row["check"] == "hold"),
        ("``apb_*``", "setup", lambda row: row["group"] == "APB" and row["check"] == "setup"),
        ("``apb_*``", "hold", lambda row: row["group"] == "APB" and row["check"] == "hold"),
        ("``scan_in[0]``", "setup", lambda row: row["port"] == "scan_in[0]" and row["check"] == "setup"),
        ("``scan_in[0]``", "hold", lambda row: row["port"] == "scan_in[0]" and row["check"] == "hold"),
        ("``scan_in[7:1]``", "setup", lambda row: row["group"] == "scan chains 1-7" and row["check"] == "setup"),
        ("``scan_in[7:1]``", "hold", lambda row: row["group"] == "scan chains 1-7" and row["check"] == "hold"),
        ("``rst_n``", "bound", lambda row: row["port"] == "rst_n" and row["check"] == "setup"),
        ("``presetn``", "bound", lambda row: row["port"] == "presetn" and row["check"] == "setup"),
        ("``hdr_*`` outputs", "latest clock-to-output",
         lambda row: row["group"] == "east stream" and row["check"] == "clock-to-output max"),
        ("``hdr_*`` outputs", "earliest clock-to-output",
         lambda row: row["group"] == "east stream" and row["check"] == "clock-to-output min"),
        ("``apb_*`` outputs", "latest clock-to-output",
         lambda row: row["group"] == "APB" and row["check"] == "clock-to-output max"),
        ("``apb_*`` outputs", "earliest clock-to-output",
         lambda row: row["group"] == "APB" and row["check"] == "clock-to-output min"),
        ("``lexp_tready``, ``sexp_tready``", "latest clock-to-output",
         lambda row: row["group"] == "west streams" and row["check"] == "clock-to-output max"),
        ("``lexp_tready``, ``sexp_tready``", "earliest clock-to-output",
         lambda row: row["group"] == "west streams" and row["check"] == "clock-to-output min"),
    ]
    printed = [[ports, check] for ports, check, _ in table_rows]
    for corner in CORNERS:
        seen = [0] * len(rows_of[corner])
        for index, (ports, check, belongs) in enumerate(table_rows):
            members = [row for row in rows_of[corner] if belongs(row)]
            if not members:
                raise Failure(f"compare_{corner}.csv has no row for {ports} {check}")
            for position, row in enumerate(rows_of[corner]):
                if belongs(row):
                    seen[position] += 1
            printed[index].append(span([row["difference"] for row in members], signed=True))
            printed[index].append(str(len(members)))
        unplaced = [f"{row['port']} {row['check']}" for row, count in zip(rows_of[corner], seen) if count == 0]
        if unplaced:
            raise Failure(f"compare_{corner}.csv rows fit no row of the notes' table: {', '.join(unplaced[:5])}")
    lines = table(["ports", "check", "slow (ns)", "ports", "fast (ns)", "ports"], printed)
    lines.append("")
    lines.append("Model less block, min to max of model_minus_block_ns in compare_<corner>.csv; "
                 "a bound row is the reset's setup row.")

    # Name the figures the notes derive from the table
    for corner in CORNERS:
        rows = rows_of[corner]
        setup = max(row["difference"] for row in rows if row["check"] == "setup" and row["group"] != "resets")
        hold = min(row["difference"] for row in rows if row["check"] == "hold")
        outputs = max(abs(row["difference"]) for row in rows if row["direction"] == "output"
                      and not (row["group"] == "west streams" and row["check"] == "clock-to-output min"))
        lines.append(f"{corner}: largest input setup difference {setup:+.3f} ns (resets aside), "
                     f"largest input hold difference {hold:+.3f} ns, "
                     f"largest clock-to-output difference {outputs:.3f} ns (tready earliest aside)")
    lines.append("")

    # Give the block's earliest tready arrival
    for corner in CORNERS:
        found = []
        for port in ("lexp_tready", "sexp_tready"):
            matches = [row for row in rows_of[corner] if row["port"] == port and row["check"] == "clock-to-output min"]
            if len(matches) != 1:
                raise Failure(f"compare_{corner}.csv has {len(matches)} clock-to-output min rows for {port}")
            found.append(f"{port} {matches[0]['block']:.3f} ns")
        lines.append(f"block's earliest clock-to-output, {corner}: {', '.join(found)} (block_ns)")
    lines.append("")

    # Give the block's worst slacks from the model check
    for corner in CORNERS:
        log = read_lines(files["compare_log"][corner], "model check log")
        match = only_match(rf"^Model check: block worst setup slack ({NUMBER}) ns, worst hold slack ({NUMBER}) ns$",
                           log, f"{corner} model check slacks")
        lines.append(f"{corner}: block worst setup slack {match.group(1)} ns, worst hold slack {match.group(2)} ns "
                     f"(compare_{corner}.log, line '{match.group(0)}')")
    lines.append("")

    # Compare with the model check's own summary
    for corner in CORNERS:
        log = read_lines(files["compare_log"][corner], "model check log")
        agreed = 0
        for line in log:
            group = re.match(rf"^(.+?)\s+(setup|hold)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+([+-]\S+)\s+([+-]\S+) at (\S+)$",
                             line)
            port = re.match(rf"^(\S+)\s+(clock-to-output (?:max|min))\s+({NUMBER})\s+({NUMBER})\s+([+-]\S+)$", line)
            if group:
                members = [row for row in rows_of[corner] if row["group"] == group.group(1)
                           and row["direction"] == "input" and row["check"] == group.group(2)]
                tight = (min if group.group(2) == "setup" else max)(row["block"] for row in members) if members else None
                widest = max(members, key=lambda row: abs(row["difference"])) if members else None
                if (len(members) != int(group.group(3)) or abs(tight - float(group.group(4))) > 0.0011
                        or abs(widest["difference"] - float(group.group(7))) > 0.0011):
                    raise Failure(f"compare_{corner}.csv disagrees with its log on '{line.strip()}'")
                agreed += 1
            elif port:
                members = [row for row in rows_of[corner] if row["port"] == port.group(1) and row["check"] == port.group(2)]
                if (len(members) != 1 or abs(members[0]["block"] - float(port.group(3))) > 0.0011
                        or abs(members[0]["difference"] - float(port.group(5))) > 0.0011):
                    raise Failure(f"compare_{corner}.csv disagrees with its log on '{line.strip()}'")
                agreed += 1
        if agreed == 0:
            raise Failure(f"compare_{corner}.log holds no comparison line to hold the csv to")
        lines.append(f"{corner}: compare_{corner}.csv agrees with all {agreed} comparison lines of compare_{corner}.log")
    return lines


def sha256(path):
    digest = hashlib.sha256()
    with open(readable(path, "compared file"), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views_against_signoff(build, files):
    path = files["view_comparison"]
    try:
        comparison = json.loads(read_text(path, "view comparison"))
        inputs, hashes, items = comparison["inputs"], comparison["hashes"], comparison["items"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not inputs.get("signoff"):
        raise Failure(f"{path} was written without SIGNOFF_DIR, so the views were not compared with sign-off's files")

    # Hold the comparison to this build
    # Every view it read and sign-off's report must still hash as they did,
    # so that the figures cannot be older than the layout they describe.
    checked = 0
    for name, digest in hashes.items():
        if name == inputs["odb"]:
            continue
        if name == os.path.join(inputs["signoff"], "report.json"):
            current = files["report"]
        elif not os.path.isabs(name):
            current = os.path.join(files["views"], name)
        else:
            raise Failure(f"{path} holds a hash of {name}, which is not in the views or sign-off's report")
        if sha256(current) != digest:
            raise Failure(f"{os.path.relpath(current, build)} changed after compare_views.py read it, run it again")
        checked += 1
    if checked < 7:
        raise Failure(f"{path} holds hashes of {checked} files, not of the 6 views and sign-off's report")
    failed = [f"{item['item']} ({item['figure']})" for item in items if item["result"] != "PASS"]
    if comparison.get("verdict") != "PASS" or comparison.get("unjudged") or failed:
        raise Failure(f"compare_views.py judged {len(failed)} of {len(items)} items FAIL: {'; '.join(failed)}")

    # Tabulate the reference registers
    references = [item for item in items if "offset_ps" in item]
    if len(references) != 2 * len(CLOCKS) * len(CORNERS):
        raise Failure(f"{path} holds {len(references)} reference items, not one per mode, clock and corner")
    rows = [[item["mode"], f"``{item['clock']}``", item["corner"], f"``{item['view_register']}``",
             f"{item['view_ns']:.4f}", f"``{item['signoff_register']}``", f"{item['signoff_ns']:.4f}",
             f"{item['offset_ps']:+.1f}"] for item in references]
    lines = table(["mode", "clock", "corner", "written SDC's register", "arrival (ns)",
                   "sign-off's register", "arrival (ns)", "offset (ps)"], rows)
    lines.append("")
    lines.append("Arrival: midway between the early and late latency of the rising edge at the register, "
                 "with the corner's view SPEF, as sign-off's sdc.tcl takes it. "
                 "Offset: written SDC's register less sign-off's.")
    lines.append("")

    # Pass the file comparisons through
    others = [item for item in items if "offset_ps" not in item]
    lines += table(["item", "view", "sign-off", "result"],
                   [[item["item"], item["view"], item["signoff"], f"{item['result']}, {item['figure']}"]
                    for item in others])
    lines.append("")
    lines.append(f"From {os.path.relpath(path, build)}, {len(items)} items PASS, "
                 f"{checked} compared files unchanged since, compare_views.py took {comparison.get('seconds')} s.")
    return lines


SECTIONS = (
    ("Pin table", pin_table),
    ("Clock table", clock_table),
    ("Mean register clock arrival", mean_arrival),
    ("Model pin loads", model_pin_loads),
    ("Static IR drop", ir_drop),
    ("SRAM access-count power", sram_power),
    ("Scan chains", scan_chains),
    ("Abstract obstructions and view check", view_check),
    ("View step times", view_times),
    ("Model accuracy", model_accuracy),
    ("Views against sign-off", views_against_signoff),
)


def main():
    if len(sys.argv) != 2:
        print(f"usage: {sys.argv[0]} BUILD_DIR", file=sys.stderr)
        return 2
    build = os.path.abspath(sys.argv[1])
    if not os.path.isdir(build):
        print(f"FAIL  {build} is not a folder")
        print("Integration figures: FAIL")
        return 1
    started = time.monotonic()
    files = paths(build)
    print(f"Integration figures of {build}")
    failed = []
    for number, (title, section) in enumerate(SECTIONS, 1):
        heading = f"{number}. {title}"
        print("")
        print(heading)
        print("-" * len(heading))
        progress(f"section {heading}")
        try:
            lines = section(build, files)
        except (Failure, OSError, ValueError) as error:
            print(f"FAIL  {title}: {error}")
            failed.append(title)
            continue
        print("\n".join(lines))
    print("")
    if failed:
        print(f"Integration figures: FAIL ({len(failed)} of {len(SECTIONS)} sections: {', '.join(failed)}) "
              f"in {time.monotonic() - started:.0f} s")
        return 1
    print(f"Integration figures: PASS ({len(SECTIONS)} sections) in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
