# Spare cell check

import collections
import os
import re
import sys

import numpy
import odb

FANOUT_LIMIT = 8
GROUP_MIX = {
    "sg13g2_sdfrbpq_1": 2,
    "sg13g2_nand2_1": 1,
    "sg13g2_nor2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_inv_1": 2,
    "sg13g2_buf_8": 1,
    "sg13g2_tiehi": 1,
    "sg13g2_tielo": 1,
}
TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}
SPARE_NAME = re.compile(r"^(spare_g\d+)_\w+$")
JUDGED_FAIL = 3


def say(text):
    print(f"Spares: {text}", flush=True)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def input_terms(inst):
    return [term for term in inst.getITerms() if term.isInputSignal()]


def output_terms(inst):
    return [term for term in inst.getITerms() if term.isOutputSignal()]


def driver_of(net):
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return drivers[0].getInst() if len(drivers) == 1 and not net.getBTerms() else None


# Load the layout
distance_limit = float(os.environ["SPARE_DISTANCE"])
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
say(f"read {os.environ['ODB']}, limit {distance_limit:.0f} um")

groups = collections.defaultdict(list)
logic = []
macros = []
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    match = SPARE_NAME.match(inst.getName())
    if match and kind == "CORE":
        groups[match.group(1)].append(inst)
    elif kind == "CORE":
        logic.append(inst)
    elif kind == "BLOCK":
        macros.append(inst)
if not groups:
    sys.exit("Spares: no spare group in the layout")
logic_xy = numpy.array([centre(inst) for inst in logic])

# Delete one group for the negative test
delete = os.environ.get("DELETE_GROUP")
if delete:
    if delete == "largest":
        counts = {name: 0 for name in groups}
        spots = {name: numpy.array([centre(inst) for inst in cells]).mean(0) for name, cells in groups.items()}
        names = sorted(spots)
        table = numpy.array([spots[name] for name in names])
        for x, y in logic_xy:
            counts[names[int(numpy.abs(table - [x, y]).sum(1).argmin())]] += 1
        delete = max(names, key=lambda name: (counts[name], name))
    if delete not in groups:
        sys.exit(f"Spares: no group {delete}")
    nets = {term.getNet().getName(): term.getNet() for inst in groups[delete]
            for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None}
    for net in nets.values():
        net.setDoNotTouch(False)
    for inst in groups[delete]:
        inst.setDoNotTouch(False)
    for net in nets.values():
        odb.dbNet.destroy(net)
    for inst in groups[delete]:
        odb.dbInst.destroy(inst)
    odb.write_db(db, os.environ["OUT_ODB"])
    say(f"deleted {delete} ({len(groups[delete])} cells), wrote {os.environ['OUT_ODB']}")
    sys.exit(0)

failures = []

# Label places by region
history = sorted((m for m in macros if m.getName().startswith("u_short_history")), key=lambda m: m.getBBox().yMin())
column_west = min(m.getBBox().xMin() for m in history) / dbu - 20
strip_top = history[0].getBBox().yMin() / dbu - 20


def region(x, y):
    if x < column_west:
        return "channel"
    return "strip" if y < strip_top else "column 4"


# Count the groups and their cells
kinds = collections.Counter()
for name, cells in sorted(groups.items()):
    mix = collections.Counter(inst.getMaster().getName() for inst in cells)
    kinds.update(mix)
    short = [f"{master} {mix[master]} of {count}" for master, count in GROUP_MIX.items() if mix[master] < count]
    if short:
        failures.append(f"{name} lacks {', '.join(short)}")
spare_count = sum(kinds.values())
placed = len(logic) + spare_count + sum(1 for inst in block.getInsts()
                                        if inst.getMaster().getType() == "CORE_ANTENNACELL")
say(f"{len(groups)} groups, {spare_count} spare and tie cells, {100 * spare_count / placed:.2f}% of "
    f"{placed} placed cells")
for master, count in sorted(kinds.items()):
    say(f"  {master:20s} {count}")

# Check that every spare input is tied and every output is free
for name, cells in sorted(groups.items()):
    for inst in cells:
        master = inst.getMaster().getName()
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            failures.append(f"{inst.getName()} is not placed")
        for term in output_terms(inst):
            net = term.getNet()
            if master in TIE_CELLS:
                loads = [] if net is None else [t for t in net.getITerms() if t.isInputSignal()]
                if len(loads) > FANOUT_LIMIT:
                    failures.append(f"{inst.getName()} drives {len(loads)} loads")
                if any(not SPARE_NAME.match(t.getInst().getName()) for t in loads) or \
                        (net is not None and net.getBTerms()):
                    failures.append(f"{inst.getName()} drives more than spare inputs")
            elif net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                failures.append(f"{inst.getName()}/{term.getMTerm().getName()} is in use")
        for term in input_terms(inst):
            net = term.getNet()
            driver = None if net is None else driver_of(net)
            if driver is None or driver.getMaster().getName() not in TIE_CELLS:
                failures.append(f"{inst.getName()}/{term.getMTerm().getName()} is not held by a tie cell")

# Measure the distance from every logic cell to each kind
say("largest distance from a logic cell to its nearest spare, by kind:")
spare_xy = {}
for cells in groups.values():
    for inst in cells:
        spare_xy.setdefault(inst.getMaster().getName(), []).append(centre(inst))
worst_kind = {}
for master in sorted(GROUP_MIX):
    nearest = numpy.full(len(logic_xy), numpy.inf)
    for spot in spare_xy.get(master, []):
        nearest = numpy.minimum(nearest, numpy.abs(logic_xy - spot).sum(1))
    index = int(nearest.argmax())
    worst_kind[master] = nearest[index]
    beyond = int((nearest > distance_limit).sum())
    say(f"  {master:20s} {nearest[index]:7.1f} um at {logic[index].getName()}, {beyond} cells beyond "
        f"{distance_limit:.0f} um")
    if beyond:
        failures.append(f"{beyond} logic cells lie beyond {distance_limit:.0f} um of a {master}")


# Find the clock leaves and their free loads
def clock_source(inst):
    gated = False
    seen = set()
    while inst is not None and inst.getName() not in seen:
        seen.add(inst.getName())
        if "slgcp" in inst.getMaster().getName():
            gated = True
        terms = [t for t in input_terms(inst) if t.getNet() is not None and t.getNet().getSigType() == "CLOCK"]
        if not terms:
            return None, gated
        net = terms[0].getNet()
        if net.getBTerms():
            return net.getBTerms()[0].getName(), gated
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        inst = drivers[0].getInst() if drivers else None
    return None, gated


leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    registers = [t for t in loads if t.getInst().getMaster().getName().startswith("sg13g2_sdf")]
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    if not registers or len(drivers) != 1:
        continue
    clock, gated = clock_source(drivers[0].getInst())
    leaves.append((centre(drivers[0].getInst()), FANOUT_LIMIT - len(loads), clock, gated, net.getName()))
say(f"{len(leaves)} register clock leaves, {sum(1 for leaf in leaves if leaf[1] > 0)} with a free load")


# Label each group by unit and count its free clock loads
units = [inst.getName().split("/")[0] if "/" in inst.getName() else "top" for inst in logic]
rows = []
for name, cells in sorted(groups.items()):
    x, y = numpy.array([centre(inst) for inst in cells]).mean(0)
    near = numpy.abs(logic_xy - [x, y]).sum(1) <= 50
    unit = collections.Counter(units[i] for i in numpy.nonzero(near)[0]).most_common(1)
    free = collections.Counter()
    nearest = numpy.inf
    for (lx, ly), spare, clock, gated, _ in leaves:
        if spare > 0:
            nearest = min(nearest, abs(lx - x) + abs(ly - y))
            if abs(lx - x) + abs(ly - y) <= distance_limit:
                free[(clock, gated)] += spare
    rows.append((name, region(x, y), unit[0][0] if unit else "-", x, y, len(cells),
                 free[("clk", False)], free[("clk", True)], free[("pclk", False)], free[("pclk", True)], nearest))

    # The strip holds only port buffers, and no register clock runs there
    if region(x, y) != "strip" and sum(free.values()) < GROUP_MIX["sg13g2_sdfrbpq_1"]:
        failures.append(f"{name} has {sum(free.values())} free clock leaf loads within {distance_limit:.0f} um")

# Write the group table
out = os.environ.get("OUT")
if out:
    with open(out, "w") as table:
        table.write("group\tregion\tunit\tx_um\ty_um\tcells\tclk_free\tclk_gated_free\tpclk_free\tpclk_gated_free\tnearest_free_leaf_um\n")
        for row in rows:
            table.write("\t".join(str(v) if not isinstance(v, float) else f"{v:.1f}" for v in row) + "\n")
    say(f"wrote {out}")
by_region = collections.Counter(row[1] for row in rows)
say("groups by region: " + ", ".join(f"{k} {v}" for k, v in sorted(by_region.items())))
inner = [r for r in rows if r[1] != "strip"]
say(f"free clock leaf loads within {distance_limit:.0f} um of a group outside the strip: "
    f"{min(sum(r[6:10]) for r in inner)} to {max(sum(r[6:10]) for r in inner)}, ungated clk "
    f"{min(r[6] for r in inner)} to {max(r[6] for r in inner)}; {sum(1 for r in rows if r[6] > 0)} groups "
    f"with an ungated clk load, {sum(1 for r in rows if r[8] + r[9] > 0)} with a pclk load")
for r in rows:
    if r[1] == "strip":
        say(f"{r[0]} in the strip: nearest clock leaf with a free load {r[10]:.0f} um away")

# Judge
for failure in failures[:20]:
    say(f"failed: {failure}")
if failures:
    say(f"FAIL: {len(failures)} failures")
    sys.exit(JUDGED_FAIL)
say(f"PASS: {len(groups)} groups, {spare_count} cells, every kind within {distance_limit:.0f} um "
    f"(largest {max(worst_kind.values()):.1f} um)")
