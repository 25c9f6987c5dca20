#!/usr/bin/env python3
"""Power by kind of cell

Usage: power_breakdown.py INSTANCES.tsv [ACTIVITY.tcl] [--cycles N]
       [--calibrate ESTIMATE.tsv SIGNOFF.tsv]
"""
import collections
import csv
import re
import sys

CLOCK_LEVELS = [
    ("clock tree: trunk", r"^clk_trunk_\d+$"),
    ("clock tree: tap", r"^clk_tap_(west|east)$"),
    ("clock tree: half", r"^clk_(west|east)_half_\d+$"),
    ("clock tree: region", r"^clk_(west|east)_region_\d+$"),
    ("clock tree: group", r"^clk_(west|east)_group_\d+$"),
    ("clock tree: SRAM chain", r"^clk_sram_\d+_\d+$"),
    ("clock tree: feed", r"^(p?clk_region_\d+|pclk_feed)$"),
    ("clock tree: root", r"_root$"),
    ("clock tree: middle", r"_middle\d+_\d+$"),
    ("clock tree: leaf", r"_leaf_\d+$"),
]
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dfrbp|sdfbb|dlhq|dlhr|dllr)")


def kind_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM " + name.rsplit("/u_sram", 1)[0]
    if name.startswith("spare_g"):
        return "spares"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill, decap and antenna"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if cell.startswith(("sg13g2_buf", "sg13g2_inv")):
        for label, pattern in CLOCK_LEVELS:
            if re.search(pattern, name):
                return label
    if SEQUENTIAL.match(cell):
        return "registers " + (name.split("/")[0] if "/" in name else "top")
    if re.match(r"^(.*/)?hold(_\w+_)?\d+$", name) or name.startswith("hold_"):
        return "hold buffers"
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    unit = name.split("/")[0] if "/" in name else "top level (port and repair buffers)"
    return "logic " + unit


def read_table(table):
    """Sum one per-instance table by kind."""
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    cells_by_kind = collections.defaultdict(collections.Counter)
    rows = 0
    with open(table) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{table}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"{table}:{line}: {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                values = [float(v) for v in row[2:]]
            except ValueError:
                sys.exit(f"{table}:{line}: unread number in {row}")
            kind = kind_of(name, cell)
            entry = sums[kind]
            entry[0] += 1
            for i in range(4):
                entry[i + 1] += values[i]
            cells_by_kind[kind][cell] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"{table}: no rows")
    return sums, cells_by_kind, rows


GROUPS = ("clock tree", "clock gates", "registers", "SRAMs", "logic", "hold buffers", "other")


def group(kind):
    return (0 if kind.startswith("clock tree") else 1 if kind == "clock gates" else
            2 if kind.startswith("registers") else 3 if kind.startswith("SRAM") else
            4 if kind.startswith("logic") else 5 if kind == "hold buffers" else 6)


def by_group(sums):
    totals = collections.defaultdict(float)
    for kind, entry in sums.items():
        totals[GROUPS[group(kind)]] += entry[4]
    return totals


def sram_duties(path):
    """Duty of A_MEN, A_REN and A_WEN of each SRAM in an activity annotation."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            m = pattern.match(line.strip())
            if m and ".u_macro.A_" in m.group(1):
                pin = m.group(1).replace("\\", "")
                activity[pin] = (float(m.group(2)), float(m.group(3)))
    macros = sorted({pin.rsplit(".A_", 1)[0] for pin in activity})
    if not macros:
        raise ValueError(f"{path}: no SRAM pins")
    duties = {}
    for macro in macros:
        duty = []
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            key = f"{macro}.{pin}"
            if key not in activity:
                raise ValueError(f"{path}: no activity for {key}")
            duty.append(activity[key][1])
        duties[macro] = tuple(duty)
    return duties


def accesses(duty, cycles):
    """Reads and writes in a run of the given clk cycles."""
    return round(duty[1] * cycles), round(duty[2] * cycles)


def main():
    args = sys.argv[1:]
    cycles = None
    if "--cycles" in args:
        i = args.index("--cycles")
        cycles = float(args[i + 1])
        del args[i:i + 2]
    calibrate = None
    if "--calibrate" in args:
        i = args.index("--calibrate")
        calibrate = args[i + 1:i + 3]
        del args[i:i + 3]
    if not args:
        sys.exit(__doc__)
    table = args[0]
    sums, cells_by_kind, rows = read_table(table)
    total = sum(e[4] for e in sums.values())
    print(f"# {table}: {rows} instances, {total * 1e3:.3f} mW")
    print("kind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\tcell kinds")

    for kind in sorted(sums, key=lambda k: (group(k), -sums[k][4])):
        count, internal, switching, leakage, tot = sums[kind]
        cells = ", ".join(f"{c.replace('sg13g2_', '')} {n}" for c, n in cells_by_kind[kind].most_common(4))
        print(f"{kind}\t{count}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}\t{leakage * 1e3:.4f}\t"
              f"{tot * 1e3:.3f}\t{100 * tot / total:.1f}\t{cells}")
    subtotals = by_group(sums)
    print("# by group: " + ", ".join(f"{k} {subtotals[k] * 1e3:.3f} mW" for k in GROUPS))

    # Scale each group by the reference's ratio of sign-off to estimate
    if calibrate:
        estimate = by_group(read_table(calibrate[0])[0])
        signoff = by_group(read_table(calibrate[1])[0])
        calibrated = 0.0
        for name in GROUPS:
            ratio = signoff[name] / estimate[name] if estimate[name] > 0 else 1.0
            calibrated += subtotals[name] * ratio
            print(f"# calibrated {name}: {subtotals[name] * 1e3:.3f} mW x {ratio:.3f} = "
                  f"{subtotals[name] * ratio * 1e3:.3f} mW")
        print(f"# calibrated total: {calibrated * 1e3:.3f} mW")
    if len(args) > 1:
        try:
            duties = sram_duties(args[1])
        except (OSError, ValueError) as error:
            sys.exit(str(error))
        print("sram\tmen_duty\tren_duty\twen_duty" + ("\treads\twrites" if cycles else ""))
        for macro, duty in duties.items():
            text = f"{macro}\t{duty[0]:.4f}\t{duty[1]:.4f}\t{duty[2]:.4f}"
            if cycles:
                text += "\t%d\t%d" % accesses(duty, cycles)
            print(text)


if __name__ == "__main__":
    main()
