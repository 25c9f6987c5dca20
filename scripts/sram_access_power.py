#!/usr/bin/env python3
# SRAM power by access count

import csv
import json
import os
import re
import sys

from power_breakdown import accesses, sram_duties

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ENABLES = ("A_MEN", "A_REN", "A_WEN")

# The RTL drives A_REN low during a write, so a write is the state with
# A_REN low. The kit also gives a state with both enables high, which the
# duty check below rules out.
STATES = {
    "read": {"A_MEN": True, "A_REN": True, "A_WEN": False},
    "write": {"A_MEN": True, "A_REN": False, "A_WEN": True},
}


class EstimateError(Exception):
    pass


def progress(message):
    print(f"SRAM access power: {message}", file=sys.stderr, flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        raise EstimateError(f"cannot read {what} {path}")
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read()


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


# Sign-off report

def report_figure(report, check, name):
    try:
        value = report["checks"][check]["figures"][name]["value"]
    except (KeyError, TypeError):
        raise EstimateError(f"the sign-off report has no checks.{check}.figures.{name}")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
        raise EstimateError(f"the sign-off report gives checks.{check}.figures.{name} as {value!r}")
    return float(value)


def report_item(report, check, name, pattern):
    try:
        items = [item for item in report["checks"][check]["items"] if item.get("name") == name]
    except (KeyError, TypeError, AttributeError):
        raise EstimateError(f"the sign-off report has no checks.{check}.items")
    if len(items) != 1:
        raise EstimateError(f"the sign-off report has {len(items)} items {check}/{name}, not one")
    text = items[0].get("text", "")
    match = re.search(pattern, text)
    if not match:
        raise EstimateError(f"cannot read the sign-off item {check}/{name}: '{text}'")
    return match


# Sign-off power by instance

def signoff_instances(path):
    macros = {}
    total = 0.0
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise EstimateError(f"{path} starts with {header}, not sign-off's per-instance header")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise EstimateError(f"{path} line {number}: {len(row)} fields, not 6")
            try:
                power = float(row[5])
            except ValueError:
                raise EstimateError(f"{path} line {number}: cannot read the power '{row[5]}'")
            total += power
            if row[1].startswith("RM_IHPSG13"):
                macros[row[0]] = (row[1], power * 1e3)
    if not macros:
        raise EstimateError(f"{path} holds no SRAM macro")
    return macros, total * 1e3


# Clock pin energy from the kit's Liberty

def enable_literals(condition, where):
    found = {}
    for term in condition.split("&"):
        match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", term)
        if not match or match.group(2) not in ENABLES or match.group(2) in found:
            raise EstimateError(f"{where}: cannot read the condition '{condition}'")
        found[match.group(2)] = not match.group(1)
    if len(found) != len(ENABLES):
        raise EstimateError(f"{where}: the condition '{condition}' does not name all of {', '.join(ENABLES)}")
    return found


def energy_scale(text, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*(" + NUMBER + r")\s*,\s*(pf|ff)\s*\)\s*;", text, re.I)
    voltage = re.search(r'voltage_unit\s*:\s*"(' + NUMBER + r')\s*(mV|V)"\s*;', text)
    if not capacitance or not voltage:
        raise EstimateError(f"{path} gives no capacitive_load_unit or voltage_unit")

    # Scale one internal power unit, capacitance times voltage squared, to pJ
    farads = float(capacitance.group(1)) * (1.0 if capacitance.group(2).lower() == "pf" else 1e-3)
    volts = float(voltage.group(1)) * (1.0 if voltage.group(2) == "V" else 1e-3)
    return farads * volts * volts


def clock_pin_energies(path, cell):
    text = read_text(path, "SRAM library")

    # Blank the comments and keep the line numbers
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    scale = energy_scale(text, path)

    # Collect the clock pin's internal power groups
    groups = []
    stack = []
    cells = set()
    for number, line in enumerate(text.splitlines(), 1):
        content = line.strip()
        where = f"{path} line {number}"
        opening = re.match(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$', content)
        if opening:
            stack.append(opening.groups())
            if opening.group(1) == "cell":
                cells.add(opening.group(2))
            if len(stack) == 4 and stack[1:3] == [("cell", cell), ("pin", "A_CLK")] \
                    and stack[3][0] == "internal_power":
                groups.append({"line": number, "when": None})
            continue
        if content == "}":
            if not stack:
                raise EstimateError(f"{where}: unbalanced brace")
            stack.pop()
            continue
        if "{" in content or "}" in content:
            raise EstimateError(f"{where}: cannot read '{content}'")
        if len(stack) < 4 or stack[1:3] != [("cell", cell), ("pin", "A_CLK")] or stack[3][0] != "internal_power":
            continue
        group = groups[-1]
        if len(stack) == 4:
            when = re.match(r'^when\s*:\s*"([^"]*)"\s*;$', content)
            if when and group["when"] is None:
                group["when"] = enable_literals(when.group(1), where)
            elif content:
                raise EstimateError(f"{where}: cannot read '{content}' in an A_CLK internal_power group")
        elif len(stack) == 5 and stack[4][0] in ("rise_power", "fall_power"):
            if stack[4][1] != "scalar":
                raise EstimateError(f"{where}: {stack[4][0]} uses the table {stack[4][1]}, not a scalar")
            values = re.match(r'^values\s*\(\s*"?(' + NUMBER + r')"?\s*\)\s*;$', content)
            if values and stack[4][0] not in group:
                group[stack[4][0]] = float(values.group(1))
            elif content:
                raise EstimateError(f"{where}: cannot read '{content}' in {stack[4][0]}")
        elif content:
            raise EstimateError(f"{where}: cannot read '{content}' in an A_CLK internal_power group")
    if stack:
        raise EstimateError(f"{path} ends inside the group {stack[-1][0]}({stack[-1][1]})")
    if cell not in cells:
        raise EstimateError(f"{path} holds no cell {cell}")
    if not groups:
        raise EstimateError(f"{path} gives no internal power at pin A_CLK of {cell}")

    # Pick the read and write states
    energies = {}
    for group in groups:
        if group["when"] is None:
            raise EstimateError(f"{path} line {group['line']}: an A_CLK internal_power group has no condition")
        if "rise_power" not in group or "fall_power" not in group:
            raise EstimateError(f"{path} line {group['line']}: an A_CLK internal_power group lacks a rise or fall value")
    for state, literals in STATES.items():
        matches = [group for group in groups if group["when"] == literals]
        if len(matches) != 1:
            raise EstimateError(f"{path} gives {len(matches)} A_CLK {state} states "
                                f"({' & '.join(('' if high else '!') + pin for pin, high in literals.items())}), not one")
        energy = (matches[0]["rise_power"] + matches[0]["fall_power"]) * scale
        if energy <= 0:
            raise EstimateError(f"{path} line {matches[0]['line']}: the {state} energy is {energy} pJ")
        energies[state] = energy
    return energies


# Estimate

def estimate(signoff, flow_home):
    if not flow_home:
        raise EstimateError("FLOW_HOME is not set, so the kit's SRAM libraries cannot be found")
    report_path = os.path.join(signoff, "report.json")
    try:
        report = json.loads(read_text(report_path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise EstimateError(f"{report_path} is not JSON: {error}")

    # Read the workload from the power check
    duration = report_figure(report, "power", "workload_ns")
    total = report_figure(report, "power", "power_mw")
    macro_figure = report_figure(report, "power", "macro_power_mw")
    corner = report_item(report, "power", "total", r", corner (\w+)$").group(1)
    period = float(report_item(report, "power", "period/clk", r" runs clk at (" + NUMBER + r") ns").group(1))
    cycles = round(duration / period)
    progress(f"workload of {duration:.3f} ns at a clk period of {period} ns, {cycles} cycles, corner {corner}")

    # Read sign-off's power of each macro
    instances = os.path.join(signoff, "power/instances.tsv")
    progress(f"reading {instances}")
    try:
        macros, instance_total = signoff_instances(instances)
    except OSError as error:
        raise EstimateError(f"cannot read {instances}: {error}")
    signoff_sram = sum(power for _, power in macros.values())
    if abs(signoff_sram - macro_figure) > 1e-3 * macro_figure:
        raise EstimateError(f"the SRAM rows of {instances} sum to {signoff_sram:.4f} mW, "
                            f"the report's macro_power_mw is {macro_figure:.4f} mW")
    if abs(instance_total - total) > 1e-3 * total:
        raise EstimateError(f"{instances} sums to {instance_total:.4f} mW, the report's power_mw is {total:.4f} mW")

    # Count the accesses of each macro
    activity = os.path.join(signoff, "activity/activity.tcl")
    progress(f"reading {activity}")
    try:
        duties = sram_duties(activity)
    except (OSError, ValueError) as error:
        raise EstimateError(str(error))
    if sorted(duties) != sorted(name.replace("/", ".") for name in macros):
        raise EstimateError(f"{activity} annotates the macros {sorted(duties)}, "
                            f"sign-off's table holds {sorted(macros)}")

    # Price each access at the clock pin
    libraries = {}
    rows = []
    for instance, (cell, signoff_power) in sorted(macros.items()):
        if cell not in libraries:
            path = os.path.join(flow_home, "platforms/ihp-sg13g2/lib", f"{cell}_{corner}.lib")
            progress(f"reading {path}")
            libraries[cell] = clock_pin_energies(path, cell)
        duty = duties[instance.replace("/", ".")]

        # A_MEN must be high in exactly the cycles that read or write, so
        # that the two counts cover every enabled cycle once. Stop otherwise,
        # because the other states would then need counts of their own.
        spare = (duty[0] - duty[1] - duty[2]) * cycles
        if abs(spare) >= 0.5:
            raise EstimateError(f"{instance}: A_MEN is high in {duty[0] * cycles:.1f} cycles, A_REN and A_WEN "
                                f"in {duty[1] * cycles:.1f} and {duty[2] * cycles:.1f}, so the enables do not "
                                f"split into reads and writes")
        reads, writes = accesses(duty, cycles)
        energy = libraries[cell]
        power = (reads * energy["read"] + writes * energy["write"]) / duration
        rows.append({"macro": re.sub(r"[./]u_sram/u_macro$", "", instance), "cell": cell,
                     "reads": reads, "writes": writes, "read_pj": energy["read"], "write_pj": energy["write"],
                     "access_mw": power, "signoff_mw": signoff_power})
    access = sum(row["access_mw"] for row in rows)
    adjusted = total - signoff_sram + access

    # Scale the worst static drop with the total
    drop = report_figure(report, "ir", "ir_drop_mv")
    drop_percent = report_figure(report, "ir", "ir_drop_pct")
    limits = {float(report_item(report, "ir", f"drop/{rail}", r"\(at most (" + NUMBER + r")\)").group(1))
              for rail in ("VDD", "VSS")}
    if len(limits) != 1:
        raise EstimateError(f"the IR items give different limits {sorted(limits)}")
    return {"cycles": cycles, "period": period, "duration": duration, "corner": corner, "rows": rows,
            "total": total, "signoff_sram": signoff_sram, "access": access, "adjusted": adjusted,
            "drop": drop, "drop_percent": drop_percent, "supply": drop / drop_percent / 10,
            "limit": limits.pop()}


def report_lines(figures):
    rows = [[row["macro"], row["cell"], row["reads"], row["writes"], f"{row['read_pj']:.1f}",
             f"{row['write_pj']:.1f}", f"{row['access_mw']:.3f}", f"{row['signoff_mw']:.3f}"]
            for row in figures["rows"]]
    rows.append([f"all {len(rows)}", "", sum(row["reads"] for row in figures["rows"]),
                 sum(row["writes"] for row in figures["rows"]), "", "", f"{figures['access']:.3f}",
                 f"{figures['signoff_sram']:.3f}"])
    lines = table(["macro", "cell", "reads", "writes", "read (pJ)", "write (pJ)", "access count (mW)",
                   "sign-off (mW)"], rows)
    lines.append("")
    lines.append(f"Workload: {figures['cycles']} clk cycles of {figures['period']} ns in {figures['duration']:.3f} ns "
                 f"(checks.power.figures.workload_ns), corner {figures['corner']}.")
    lines.append("Reads and writes: duty of A_REN and A_WEN in sign-off's activity annotation times the cycles.")
    lines.append("Energy: rise plus fall internal power of A_CLK in the states A_MEN & A_REN & !A_WEN (read) "
                 "and A_MEN & A_WEN & !A_REN (write) of the kit's Liberty.")
    lines.append("")
    ratio = figures["adjusted"] / figures["total"]
    scaled = figures["drop"] * ratio
    scaled_percent = figures["drop_percent"] * ratio
    lines += table(["figure", "sign-off", "access count"], [
        ["SRAM power (mW)", f"{figures['signoff_sram']:.2f}", f"{figures['access']:.2f}"],
        ["total power (mW)", f"{figures['total']:.2f}", f"{figures['adjusted']:.2f}"],
        ["worst static IR drop (mV)", f"{figures['drop']:.3f}", f"{scaled:.3f}"],
        [f"worst static IR drop (% of {figures['supply']:.1f} V)", f"{figures['drop_percent']:.3f}",
         f"{scaled_percent:.3f}"],
        [f"share of the {figures['limit']:g}% budget", f"{100 * figures['drop_percent'] / figures['limit']:.1f}%",
         f"{100 * scaled_percent / figures['limit']:.1f}%"],
        ["left for the drop from the pads (mV)",
         f"{(figures['limit'] - figures['drop_percent']) * figures['supply'] * 10:.1f}",
         f"{(figures['limit'] - scaled_percent) * figures['supply'] * 10:.1f}"],
    ])
    lines.append("")
    lines.append(f"Access-count total: sign-off's {figures['total']:.3f} mW less its SRAM share "
                 f"{figures['signoff_sram']:.3f} mW plus {figures['access']:.3f} mW.")
    lines.append(f"Access-count IR drop: sign-off's worst rail (checks.ir.figures.ir_drop_mv) times {ratio:.3f}. "
                 "Scaling a static drop linearly with the total current is an estimate, not an analysis.")
    return lines


def main():
    if len(sys.argv) != 2:
        print(f"usage: {sys.argv[0]} SIGNOFF_DIR", file=sys.stderr)
        return 2
    signoff = os.path.abspath(sys.argv[1])
    try:
        figures = estimate(signoff, os.environ.get("FLOW_HOME"))
    except EstimateError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        print("SRAM access power: FAIL", file=sys.stderr)
        return 1
    print(f"SRAM power by access count of {signoff}")
    print("")
    print("\n".join(report_lines(figures)))
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
