# Spare cell check

import collections
import os
import re
import sys
import traceback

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
dbu = None


def say(text):
    print(f"Spares: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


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


def has_load(net):
    return net is not None and (any(t.isInputSignal() for t in net.getITerms()) or bool(net.getBTerms()))


def read_layout(path):
    global dbu

    # Test the path first, because read_db aborts the process on a missing file
    if not os.path.isfile(path):
        stop(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{path} holds no block")
    block = db.getChip().getBlock()
    if dbu is not None and block.getDbUnitsPerMicron() != dbu:
        stop(f"{path} has {block.getDbUnitsPerMicron()} units per micron, not {dbu}")
    dbu = block.getDbUnitsPerMicron()
    return db, block


def collect(block):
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
        stop("no spare group in the layout")
    return groups, logic, macros


def nearest_distance(logic_xy, spots):
    nearest = numpy.full(len(logic_xy), numpy.inf)
    for spot in spots:
        nearest = numpy.minimum(nearest, numpy.abs(logic_xy - spot).sum(1))
    return nearest


def delete_group(db, groups, logic_xy, delete):
    if delete == "largest":
        counts = {name: 0 for name in groups}
        spots = {name: numpy.array([centre(inst) for inst in cells]).mean(0) for name, cells in groups.items()}
        names = sorted(spots)
        table = numpy.array([spots[name] for name in names])
        for x, y in logic_xy:
            counts[names[int(numpy.abs(table - [x, y]).sum(1).argmin())]] += 1
        delete = max(names, key=lambda name: (counts[name], name))
    if delete not in groups:
        stop(f"no group {delete}")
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


def judge_layout(block, groups, logic, macros, distance_limit, out):
    failures = []
    logic_xy = numpy.array([centre(inst) for inst in logic])

    # Label places by region
    history = sorted((m for m in macros if m.getName().startswith("u_short_history")),
                     key=lambda m: m.getBBox().yMin())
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
        nearest = nearest_distance(logic_xy, spare_xy.get(master, []))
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
    if out:
        with open(out, "w") as table:
            table.write("group\tregion\tunit\tx_um\ty_um\tcells\tclk_free\tclk_gated_free\tpclk_free\t"
                        "pclk_gated_free\tnearest_free_leaf_um\n")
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
    return failures, worst_kind, spare_count


def tie_loads(groups):
    # Map every tie net of a group to the spare pins it holds
    nets = {}
    for name, cells in groups.items():
        for inst in cells:
            if inst.getMaster().getName() not in TIE_CELLS:
                continue
            for term in output_terms(inst):
                net = term.getNet()
                if net is not None:
                    nets[net.getName()] = (name, {(t.getInst().getName(), t.getMTerm().getName())
                                                  for t in net.getITerms() if t.isInputSignal()})
    return nets


def find_used(groups, tie_nets):
    used = []
    for name, cells in sorted(groups.items()):
        own_ties = {net for net, (group, _) in tie_nets.items() if group == name}
        for inst in sorted(cells, key=lambda cell: cell.getName()):
            if inst.getMaster().getName() in TIE_CELLS:
                continue
            pins = []
            floating = []
            for term in input_terms(inst):
                net = term.getNet()
                if net is None:
                    floating.append(term.getMTerm().getName())
                    pins.append((term.getMTerm().getName(), "floating"))
                elif net.getName() not in own_ties:
                    pins.append((term.getMTerm().getName(), net.getName()))
            for term in output_terms(inst):
                if has_load(term.getNet()):
                    pins.append((term.getMTerm().getName(), term.getNet().getName()))
            if pins:
                used.append((name, inst, pins, floating))
    return used


def judge_change(base_path, changed_path, distance_limit, out, used_out):
    failures = []

    # Judge the base layout as in single mode
    say(f"judging the base {base_path}, limit {distance_limit:.0f} um")
    _, base_block = read_layout(base_path)
    base_groups, base_logic, base_macros = collect(base_block)
    base_failures, base_worst, _ = judge_layout(base_block, base_groups, base_logic, base_macros, distance_limit, out)
    for failure in base_failures[:20]:
        say(f"base failed: {failure}")
    if base_failures:
        failures.append(f"the base fails the spare rule ({len(base_failures)} failures)")
    else:
        say(f"base passes, every kind within {distance_limit:.0f} um (largest {max(base_worst.values()):.1f} um)")
    base_ties = tie_loads(base_groups)

    # Compare the changed layout's cells with the base
    say(f"reading the changed layout {changed_path}")
    _, block = read_layout(changed_path)
    groups, logic, _ = collect(block)
    base_spares = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                   for cells in base_groups.values() for inst in cells}
    spares = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for cells in groups.values() for inst in cells}
    changed_spares = sorted(name for name in base_spares.keys() | spares.keys()
                            if base_spares.get(name) != spares.get(name))
    for name in changed_spares[:10]:
        say(f"spare cell differs from the base: {name} {base_spares.get(name)} -> {spares.get(name)}")
    if changed_spares:
        failures.append(f"{len(changed_spares)} spare cells were added, removed, moved or swapped")
    base_places = {inst.getName(): inst.getLocation() for inst in base_logic}
    places = {inst.getName(): inst.getLocation() for inst in logic}
    added = len(places.keys() - base_places.keys())
    removed = len(base_places.keys() - places.keys())
    moved = sum(1 for name, spot in places.items() if name in base_places and base_places[name] != spot)
    say(f"{len(logic)} logic cells against {len(base_logic)} in the base: {added} added, {removed} removed, "
        f"{moved} moved")

    # List the spares the change used
    used = find_used(groups, base_ties)
    say(f"{len(used)} spare cells used in {len({name for name, *_ in used})} groups:")
    for name, inst, pins, floating in used:
        connections = " ".join(f"{pin}={net}" for pin, net in pins)
        say(f"  {name}  {inst.getName():20s} {inst.getMaster().getName():18s} {connections}")
        if floating:
            failures.append(f"{inst.getName()} is used with {', '.join(floating)} floating")
    if not used:
        failures.append("no spare cell is used, so ODB is not a changed layout")
    if used_out:
        with open(used_out, "w") as table:
            table.write("group\tcell\tmaster\tx_um\ty_um\tpins\n")
            for name, inst, pins, _ in used:
                x, y = centre(inst)
                connections = " ".join(f"{pin}={net}" for pin, net in pins)
                table.write(f"{name}\t{inst.getName()}\t{inst.getMaster().getName()}\t{x:.1f}\t{y:.1f}\t"
                            f"{connections}\n")
        say(f"wrote {used_out}")

    # List the tie loads that were cut or added
    now_ties = tie_loads(groups)
    say("tie nets whose loads changed:")
    touched = 0
    for net_name, (name, loads) in sorted(base_ties.items()):
        now = now_ties.get(net_name, (name, set()))[1]
        cut = sorted(f"{inst}/{pin}" for inst, pin in loads - now)
        new = sorted(f"{inst}/{pin}" for inst, pin in now - loads)
        if cut or new:
            touched += 1
            say(f"  {net_name}: {len(loads)} -> {len(now)} loads"
                + (f", cut {' '.join(cut)}" if cut else "") + (f", added {' '.join(new)}" if new else ""))
    if not touched:
        say("  none")

    # Measure the coverage left by the unused spares
    logic_xy = numpy.array([centre(inst) for inst in logic])
    used_names = {inst.getName() for _, inst, _, _ in used}
    say("largest distance from a logic cell to its nearest unused spare, by kind:")
    worst_kind = {}
    shortfall = []
    for master in sorted(GROUP_MIX):
        cells = [inst for group in groups.values() for inst in group if inst.getMaster().getName() == master]
        spots = [centre(inst) for inst in cells if inst.getName() not in used_names]
        nearest = nearest_distance(logic_xy, spots)
        index = int(nearest.argmax())
        worst_kind[master] = nearest[index]
        beyond = int((nearest > distance_limit).sum())
        say(f"  {master:20s} {len(spots):3d} of {len(cells):3d} unused, {nearest[index]:7.1f} um at "
            f"{logic[index].getName()}, {beyond} cells beyond {distance_limit:.0f} um")
        if beyond:
            shortfall.append(master)
            failures.append(f"{master}: {beyond} logic cells lie beyond {distance_limit:.0f} um of an unused one, "
                            f"worst {nearest[index]:.1f} um")

    # Judge
    for failure in failures[:20]:
        say(f"failed: {failure}")
    if failures:
        figure = f"shortfall in {len(shortfall)} kind{'s' if len(shortfall) > 1 else ''}, " if shortfall else ""
        say(f"FAIL: {figure}{len(failures)} failures, {len(used)} spare cells used")
        return JUDGED_FAIL
    say(f"PASS: {len(used)} spare cells used, every kind within {distance_limit:.0f} um of an unused spare "
        f"(largest {max(worst_kind.values()):.1f} um)")
    return 0


def main():
    for variable in ("ODB", "SPARE_DISTANCE"):
        if not os.environ.get(variable):
            stop(f"{variable} is not set")
    try:
        distance_limit = float(os.environ["SPARE_DISTANCE"])
    except ValueError:
        stop(f"SPARE_DISTANCE is '{os.environ['SPARE_DISTANCE']}', not a number")
    out = os.environ.get("OUT")

    # Compare a changed layout with its base
    base = os.environ.get("BASE_ODB")
    if base:
        if os.environ.get("DELETE_GROUP"):
            stop("DELETE_GROUP works on a single layout, without BASE_ODB")
        return judge_change(base, os.environ["ODB"], distance_limit, out, os.environ.get("USED_OUT"))

    # Load the layout
    db, block = read_layout(os.environ["ODB"])
    say(f"read {os.environ['ODB']}, limit {distance_limit:.0f} um")
    groups, logic, macros = collect(block)

    # Delete one group for the negative test
    delete = os.environ.get("DELETE_GROUP")
    if delete:
        delete_group(db, groups, numpy.array([centre(inst) for inst in logic]), delete)
        return 0

    # Judge
    failures, worst_kind, spare_count = judge_layout(block, groups, logic, macros, distance_limit, out)
    for failure in failures[:20]:
        say(f"failed: {failure}")
    if failures:
        say(f"FAIL: {len(failures)} failures")
        return JUDGED_FAIL
    say(f"PASS: {len(groups)} groups, {spare_count} cells, every kind within {distance_limit:.0f} um "
        f"(largest {max(worst_kind.values()):.1f} um)")
    return 0


try:
    status = main()
except Exception as error:
    traceback.print_exc()
    stop(f"{type(error).__name__}: {error}")
sys.exit(status)
