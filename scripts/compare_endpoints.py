#!/usr/bin/env python3
"""Endpoint slack comparison between two layouts"""

import argparse
import csv
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
SIDES = (("setup", "setup_ns"), ("hold", "hold_ns"))
NEW_REGISTER = "spare_g02_dff1"
NEW_PINS = ("D", "SCD", "SCE", "RESET_B")

# The scan link through the new register, with the startpoint each hold path must have
SCAN_LINK = (
    ("spare_g02_dff1/SCD", "u_apb_regs/status_q[0]$_DFF_PN0_/Q"),
    ("u_apb_regs/status_q[3]$_DFF_PN0_/SCD", "spare_g02_dff1/Q"),
)


class InputError(Exception):
    pass


def read_endpoints(path):
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    rows = {}
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"endpoint", "kind", "state", "setup_ns", "hold_ns", "setup_start", "hold_start"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for line, row in enumerate(reader, start=2):
            name = row["endpoint"]
            if name in rows:
                raise InputError(f"{path}:{line}: {name} is listed twice")
            for _, column in SIDES:
                text = row[column]
                try:
                    row[column] = float(text) if text else None
                except ValueError:
                    raise InputError(f"{path}:{line}: {column} of {name} is not a number: {text!r}") from None
                if row[column] is not None and not math.isfinite(row[column]):
                    raise InputError(f"{path}:{line}: {column} of {name} is {text}")
            rows[name] = row
    if not rows:
        raise InputError(f"{path} lists no endpoint")
    return rows


def read_cone(path):
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or "endpoint" not in reader.fieldnames:
            raise InputError(f"{path} has no endpoint column")
        return {row["endpoint"]: row.get("reasons", "") for row in reader}


def slack_text(value):
    return "" if value is None else f"{value:.4f}"


def compare_pair(mode, corner, base, changed, cone, tolerance_ps, records):
    """Compare one mode and corner. Returns the pair's figures and its failures."""
    failures = []
    moved = set()
    figures = {"mode": mode, "corner": corner, "compared": 0, "timed": 0, "beyond": 0,
               "setup_move": (0.0, ""), "hold_move": (0.0, ""), "cone": 0, "cone_negative": 0,
               "cone_setup": (math.inf, ""), "cone_hold": (math.inf, ""),
               "cone_setup_move": (0.0, ""), "cone_hold_move": (0.0, "")}

    def record(section, endpoint, item, base_value, changed_value, verdict, note=""):
        move = ""
        if isinstance(base_value, float) and isinstance(changed_value, float):
            move = f"{(changed_value - base_value) * 1000:.3f}"
        records.append({"mode": mode, "corner": corner, "section": section, "endpoint": endpoint, "item": item,
                        "base": slack_text(base_value) if not isinstance(base_value, str) else base_value,
                        "changed": slack_text(changed_value) if not isinstance(changed_value, str) else changed_value,
                        "move_ps": move, "verdict": verdict, "note": note})
        if verdict == "FAIL":
            failures.append(f"{mode}/{corner} {section} {endpoint} {item} {note}".strip())

    new_names = {f"{NEW_REGISTER}/{pin}" for pin in NEW_PINS} if cone else set()

    # Judge the endpoints outside the cone
    for name in sorted(set(base) & set(changed)):
        if name in cone or name in new_names:
            continue
        figures["compared"] += 1
        before, after = base[name], changed[name]
        if before["state"] != after["state"]:
            moved.add(name)
            record("outside", name, "state", before["state"], after["state"], "FAIL", "state changed")
            continue
        figures["timed"] += before["setup_ns"] is not None or before["hold_ns"] is not None
        for side, column in SIDES:
            if before[column] is None:
                continue
            move = (after[column] - before[column]) * 1000
            if abs(move) > abs(figures[f"{side}_move"][0]):
                figures[f"{side}_move"] = (move, name)
            if abs(move) > tolerance_ps:
                moved.add(name)
                record("outside", name, side, before[column], after[column], "FAIL",
                       f"moved beyond {tolerance_ps:g} ps")

    figures["beyond"] = len(moved)

    # List the endpoints inside the cone
    for name in sorted(cone):
        if name in new_names:
            continue
        if name not in changed:
            record("cone", name, "presence", "", "", "FAIL", "cone endpoint missing from the changed file")
            continue
        figures["cone"] += 1
        before, after = base.get(name), changed[name]
        for side, column in SIDES:
            base_value = before[column] if before else None
            value = after[column]
            if value is not None and value < figures[f"cone_{side}"][0]:
                figures[f"cone_{side}"] = (value, name)
            if value is not None and base_value is not None:
                move = (value - base_value) * 1000
                if abs(move) > abs(figures[f"cone_{side}_move"][0]):
                    figures[f"cone_{side}_move"] = (move, name)
            negative = value is not None and value < 0
            figures["cone_negative"] += negative
            record("cone", name, side, base_value, value, "FAIL" if negative else "listed",
                   "negative slack" if negative else cone[name])

    # Check the new register and its scan link
    if cone:
        for pin in NEW_PINS:
            name = f"{NEW_REGISTER}/{pin}"
            row = changed.get(name)
            if row is None:
                record("new_register", name, "presence", "", "", "FAIL", "missing from the changed file")
                continue
            before = base.get(name)
            for side, column in SIDES:
                value = row[column]
                base_value = before[column] if before else None
                negative = value is not None and value < 0
                was = before["state"] if before else "absent"
                record("new_register", name, side, base_value, value, "FAIL" if negative else "pass",
                       "negative slack" if negative else f"{was} before, {row['state']} now")
        if mode == "shift" and corner == "fast":
            for name, start in SCAN_LINK:
                row = changed.get(name)
                if row is None or row["hold_ns"] is None:
                    record("scan_link", name, "hold", "", "", "FAIL", "no hold path")
                    continue
                before = base.get(name)
                value = row["hold_ns"]
                wrong_start = row["hold_start"] != start
                note = f"from {row['hold_start']}"
                verdict = "FAIL" if value < 0 or wrong_start else "pass"
                if wrong_start:
                    note += f", expected {start}"
                record("scan_link", name, "hold", before["hold_ns"] if before else None, value, verdict, note)

    # Find the endpoints in one file only
    for name in sorted(set(base) ^ set(changed)):
        side = "changed only" if name in changed else "base only"
        expected = name in new_names and name in changed
        record("presence", name, side, "", "", "pass" if expected else "FAIL",
               "new register" if expected else "unexpected")

    return figures, failures


def format_move(move):
    value, name = move
    return f"{value:+.3f} ps ({name})" if name else "0.000 ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=Path, help="folder of the base layout's MODE_CORNER.tsv files")
    parser.add_argument("--changed", required=True, type=Path,
                        help="folder of the changed layout's MODE_CORNER.tsv and cone_MODE_CORNER.tsv files")
    parser.add_argument("--out", required=True, type=Path, help="summary TSV")
    parser.add_argument("--table", type=Path, help="text table for a run record")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--no-cone", action="store_true",
                        help="judge every endpoint against the tolerance, for a layout compared with itself")
    arguments = parser.parse_args()

    records = []
    all_figures = []
    failures = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                base_path = arguments.base / f"{mode}_{corner}.tsv"
                changed_path = arguments.changed / f"{mode}_{corner}.tsv"
                print(f"Compare endpoints: {mode} {corner}: {base_path} against {changed_path}", flush=True)
                base = read_endpoints(base_path)
                changed = read_endpoints(changed_path)
                cone = {} if arguments.no_cone else read_cone(arguments.changed / f"cone_{mode}_{corner}.tsv")
                figures, pair_failures = compare_pair(mode, corner, base, changed, cone,
                                                      arguments.tolerance_ps, records)
                all_figures.append(figures)
                failures += pair_failures
                print(f"Compare endpoints: {mode} {corner}: {figures['compared']} compared outside the cone "
                      f"({figures['timed']} with a slack), "
                      f"setup {format_move(figures['setup_move'])}, hold {format_move(figures['hold_move'])}, "
                      f"{figures['beyond']} beyond {arguments.tolerance_ps:g} ps, {figures['cone']} in the cone",
                      flush=True)
    except (InputError, OSError) as error:
        print(f"Compare endpoints: ERROR {error}")
        return 1

    # Write the summary
    columns = ["mode", "corner", "section", "endpoint", "item", "base", "changed", "move_ps", "verdict", "note"]
    summary = [{"mode": figures["mode"], "corner": figures["corner"], "section": "figures", "endpoint": "",
                "item": "outside the cone", "base": "", "changed": "", "move_ps": "",
                "verdict": "FAIL" if figures["beyond"] else "pass",
                "note": f"compared {figures['compared']}, setup {format_move(figures['setup_move'])}, "
                        f"hold {format_move(figures['hold_move'])}, beyond {figures['beyond']}"}
               for figures in all_figures]
    try:
        with arguments.out.open("w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=columns, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(summary + records)
    except OSError as error:
        print(f"Compare endpoints: ERROR cannot write {arguments.out}: {error}")
        return 1

    # Build the text table
    lines = [f"{'mode':6} {'corner':6} {'compared':>8} {'largest setup move':>40} {'largest hold move':>40} "
             f"{'>' + format(arguments.tolerance_ps, 'g') + ' ps':>7} {'cone':>5}"]
    for figures in all_figures:
        lines.append(f"{figures['mode']:6} {figures['corner']:6} {figures['compared']:8d} "
                     f"{format_move(figures['setup_move']):>40} {format_move(figures['hold_move']):>40} "
                     f"{figures['beyond']:7d} {figures['cone']:5d}")
    if any(figures["cone"] for figures in all_figures):
        lines += ["", f"{'mode':6} {'corner':6} {'cone':>4} {'least setup slack':>48} {'least hold slack':>48} "
                      f"{'largest setup move':>44} {'largest hold move':>44}"]
        for figures in all_figures:
            cells = [f"{figures[key][0]:.4f} ns ({figures[key][1]})" for key in ("cone_setup", "cone_hold")]
            cells += [format_move(figures[key]) for key in ("cone_setup_move", "cone_hold_move")]
            lines.append(f"{figures['mode']:6} {figures['corner']:6} {figures['cone']:4d} {cells[0]:>48} "
                         f"{cells[1]:>48} {cells[2]:>44} {cells[3]:>44}")
    named = {}
    for row in records:
        if row["section"] in ("new_register", "scan_link"):
            entry = named.setdefault((row["mode"], row["corner"], row["section"], row["endpoint"]), {})
            entry[row["item"]] = f"{row['base'] or '-'} > {row['changed'] or '-'}"
            entry["note"] = row["note"]
    if named:
        lines += ["", f"{'mode':6} {'corner':6} {'section':13} {'endpoint':38} {'setup ns, base > changed':>26} "
                      f"{'hold ns, base > changed':>26}  note"]
        for (mode, corner, section, endpoint), entry in named.items():
            lines.append(f"{mode:6} {corner:6} {section:13} {endpoint:38} {entry.get('setup', ''):>26} "
                         f"{entry.get('hold', ''):>26}  {entry['note']}")
    unexpected = [row for row in records if row["section"] == "presence" and row["verdict"] == "FAIL"]
    if unexpected:
        lines += ["", "Endpoints in one file only:"]
        lines += [f"  {row['mode']} {row['corner']} {row['item']}: {row['endpoint']}" for row in unexpected[:40]]
        if len(unexpected) > 40:
            lines.append(f"  and {len(unexpected) - 40} more")
    text = "\n".join(lines) + "\n"
    print()
    print(text, end="")
    if arguments.table:
        try:
            arguments.table.write_text(text)
        except OSError as error:
            print(f"Compare endpoints: ERROR cannot write {arguments.table}: {error}")
            return 1

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more, in {arguments.out}")

    compared = sum(figures["compared"] for figures in all_figures)
    beyond = sum(figures["beyond"] for figures in all_figures)
    worst_setup = max((figures["setup_move"] for figures in all_figures), key=lambda move: abs(move[0]))
    worst_hold = max((figures["hold_move"] for figures in all_figures), key=lambda move: abs(move[0]))
    cone = sum(figures["cone"] for figures in all_figures)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}: {compared} endpoint pairs outside the cone in 6 views, largest setup move "
          f"{worst_setup[0]:+.3f} ps, largest hold move {worst_hold[0]:+.3f} ps, {beyond} beyond "
          f"{arguments.tolerance_ps:g} ps; {cone} cone endpoints listed; {len(failures)} failed items")
    return 3 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
