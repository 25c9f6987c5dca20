# Spare cell plan

import os
import sys

import numpy
import odb

# Every logic cell must lie within this Manhattan distance of each spare
# kind. Groups are chosen for a smaller radius, which leaves room for the
# spread of a group's cells around its centre.
DISTANCE = float(os.environ["SPARE_DISTANCE"])
SPREAD = 20.0
BIN = 10.0
SEARCH = 60.0

# One group, widest cells first so that they take the roomiest runs
MIX = [
    ("dff0", "sg13g2_sdfrbpq_1"),
    ("dff1", "sg13g2_sdfrbpq_1"),
    ("buf8", "sg13g2_buf_8"),
    ("mux2", "sg13g2_mux2_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("aoi21", "sg13g2_a21oi_1"),
    ("oai21", "sg13g2_o21ai_1"),
    ("nand2", "sg13g2_nand2_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("inv0", "sg13g2_inv_1"),
    ("inv1", "sg13g2_inv_1"),
    ("tiehi0", "sg13g2_tiehi"),
    ("tielo0", "sg13g2_tielo"),
    ("tielo1", "sg13g2_tielo"),
    ("tielo2", "sg13g2_tielo"),
]

# Tie loads, at most 8 on each tie cell for the library's fanout limit.
# The spare registers are held in reset and see no clock edge.
TIES = {
    "tiehi0": ("L_HI", [("nand2", "A"), ("nand2", "B"), ("aoi21", "A1"), ("aoi21", "A2"), ("aoi21", "B1"),
                        ("xor2", "A"), ("xor2", "B"), ("inv0", "A")]),
    "tielo0": ("L_LO", [("dff0", "D"), ("dff0", "SCD"), ("dff0", "SCE"), ("dff0", "CLK"),
                        ("dff1", "D"), ("dff1", "SCD"), ("dff1", "SCE"), ("dff1", "CLK")]),
    "tielo1": ("L_LO", [("dff0", "RESET_B"), ("dff1", "RESET_B"), ("nor2", "A"), ("nor2", "B"),
                        ("oai21", "A1"), ("oai21", "A2"), ("oai21", "B1"), ("inv1", "A")]),
    "tielo2": ("L_LO", [("mux2", "A0"), ("mux2", "A1"), ("mux2", "S"), ("buf8", "A")]),
}
FILLERS = os.environ["FILL_CELLS"].split()


def say(text):
    print(f"Spare plan: {text}", flush=True)


# Load the hold stage's result
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()

# Collect rows, fill cells, logic cells and macros
rows = {}
for row in block.getRows():
    rows[row.getBBox().yMin()] = row.getOrient()
fillers = {}
logic = []
macros = []
row_cells = {}
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    box = inst.getBBox()
    if kind == "CORE_SPACER":
        fillers.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
    elif kind == "CORE":
        logic.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                      inst.getName().split("/")[0].split(".")[0]))
        # A cell may shift along its row to open room for a spare register
        # only if it is combinational logic off the clock tree, neither held
        # nor an antenna diode.
        movable = (not inst.getMaster().isSequential() and not inst.isDoNotTouch()
                   and inst.getPlacementStatus() == "PLACED"
                   and "antenna" not in inst.getMaster().getName()
                   and all(iterm.getNet() is None or iterm.getNet().getSigType() != "CLOCK"
                           for iterm in inst.getITerms()))
        row_cells.setdefault(box.yMin(), {})[box.xMin()] = (box.xMax(), inst.getName(), movable,
                                                             inst.getOrient())
    elif kind == "BLOCK":
        macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, inst.getName()))
if not logic or not fillers:
    sys.exit("Spare plan: no logic or no fill cells in the database")
say(f"{len(logic)} logic cells, {sum(len(v) for v in fillers.values())} fill cells, {len(macros)} macros")

# Merge each row's fill cells into free runs
runs = []
for y, cells in fillers.items():
    cells.sort()
    start, end = cells[0][0], cells[0][1]
    for x0, x1, _ in cells[1:]:
        if x0 == end:
            end = x1
        else:
            runs.append([y, start, end])
            start, end = x0, x1
    runs.append([y, start, end])
say(f"{len(runs)} free runs, {sum(r[2] - r[1] for r in runs) * row_height / dbu / dbu / 1e6:.3f} mm2 free")

# Bin the logic cells and the free area
x_origin = core.xMin() / dbu
y_origin = core.yMin() / dbu
columns = int(numpy.ceil(core.dx() / dbu / BIN))
lines = int(numpy.ceil(core.dy() / dbu / BIN))
logic_xy = numpy.array([(x, y) for x, y, _ in logic])
occupied = numpy.zeros((columns, lines), dtype=bool)
bins = numpy.floor((logic_xy - [x_origin, y_origin]) / BIN).astype(int)
bins[:, 0] = bins[:, 0].clip(0, columns - 1)
bins[:, 1] = bins[:, 1].clip(0, lines - 1)
occupied[bins[:, 0], bins[:, 1]] = True


def box_sum(grid, radius):
    padded = numpy.pad(grid, radius)
    summed = padded.cumsum(0).cumsum(1)
    summed = numpy.pad(summed, ((1, 0), (1, 0)))
    size = 2 * radius + 1
    return summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]


# Allow centres with room for a group within 25 um
# The room must hold the widest cell, the spare register, in one free run
# too: route-14's first plan put centres where only the small cells fit,
# and the registers then landed over 200 um from the cells they were to
# cover, round after round.
group_area = sum(db.findMaster(master).getWidth() for _, master in MIX) * row_height / dbu / dbu
widest = max(db.findMaster(master).getWidth() for _, master in MIX)


# Candidate centres are worked out from the free runs left, again in each
# round: route-18's first plan kept round 1's candidates, so later groups
# went to centres whose wide runs earlier groups had taken, and their
# registers landed 260 to 760 um away, round after round.
def find_candidates():
    free = numpy.zeros((columns, lines))
    wide = numpy.zeros((columns, lines))
    for y, x0, x1 in runs:
        yc = (y + row_height / 2) / dbu
        row_bin = min(int((yc - y_origin) / BIN), lines - 1)
        for x in range(x0, x1, site_width):
            free[min(int(((x + site_width / 2) / dbu - x_origin) / BIN), columns - 1), row_bin] += \
                site_width * row_height / dbu / dbu
        if x1 - x0 < widest:
            continue
        first = max(0, int(((x0 + widest / 2) / dbu - x_origin) / BIN))
        last = min(columns - 1, int(((x1 - widest / 2) / dbu - x_origin) / BIN))
        wide[first:last + 1, row_bin] = 1
    return (box_sum(free, 2) >= 1.2 * group_area) & (box_sum(wide, 2) > 0)


candidates = find_candidates()
say(f"group area {group_area:.1f} um2, widest cell {widest / dbu:.1f} um, "
    f"{candidates.sum()} candidate centres of {columns * lines} bins")

# Make the diamond kernel of the planning radius
radius = int((DISTANCE - SPREAD) / BIN)
offsets = numpy.arange(-radius, radius + 1)
kernel = (numpy.abs(offsets)[:, None] + numpy.abs(offsets)[None, :]) <= radius
shape = (columns + 2 * radius, lines + 2 * radius)
kernel_spectrum = numpy.fft.rfft2(kernel.astype(float), shape)


def gains(uncovered):
    spectrum = numpy.fft.rfft2(uncovered.astype(float), shape)
    full = numpy.fft.irfft2(spectrum * kernel_spectrum, shape)
    return numpy.rint(full[radius:radius + columns, radius:radius + lines]).astype(int)


def cover(uncovered, column, line):
    for dx in range(-radius, radius + 1):
        span = radius - abs(dx)
        x = column + dx
        if 0 <= x < columns:
            uncovered[x, max(0, line - span):min(lines, line + span + 1)] = False


def choose(uncovered, count):
    chosen = []
    while uncovered.any() and len(chosen) < count:
        gain = numpy.where(candidates, gains(uncovered), -1)
        index = int(numpy.argmax(gain))
        column, line = divmod(index, lines)
        if gain[column, line] <= 0:
            break
        chosen.append((column, line))
        cover(uncovered, column, line)
    return chosen


# Place one group's cells in the free runs nearest its centre
placed = []
removed = set()
run_index = {}


def index_runs():
    run_index.clear()
    for run in runs:
        run_index.setdefault(run[0], []).append(run)


def place_group(name, cx, cy, prefer=None):
    cells = []
    for suffix, master_name in MIX:
        master = db.findMaster(master_name)
        width = master.getWidth()
        if prefer and suffix in prefer:
            # A register goes into the run opened for it
            run, x = prefer[suffix]
            y = run[0]
            best = ((0.0, y, x), run, x, y)
            take_run(name, suffix, master_name, width, best, cells)
            continue
        # Widen the band of rows until the nearest run found lies within it,
        # since a run in a wider band can be nearer than one far along a row.
        # The band may grow to the whole core: route-16's first plan stopped
        # when a group's second register found no free run within 240 um.
        best = None
        reach = SEARCH
        while (best is None or best[0][0] > reach) and reach <= 2 * core.dy() / dbu:
            for y, row_runs in run_index.items():
                yc = (y + row_height / 2) / dbu
                if abs(yc - cy) > reach:
                    continue
                for run in row_runs:
                    if run[2] - run[1] < width:
                        continue
                    want = run[1] + round((cx * dbu - width / 2 - run[1]) / site_width) * site_width
                    x = min(max(want, run[1]), run[2] - width)
                    distance = abs((x + width / 2) / dbu - cx) + abs(yc - cy)
                    key = (distance, y, x)
                    if best is None or key < best[0]:
                        best = (key, run, x, y)
            reach *= 2
        if best is None:
            sys.exit(f"Spare plan: no room for {name}_{suffix} near ({cx:.1f}, {cy:.1f})")
        take_run(name, suffix, master_name, width, best, cells)
    placed.extend(cells)
    return cells


def take_run(name, suffix, master_name, width, best, cells):
    """Put one cell into a free run and split the run around it."""
    (distance, _, _), run, x, y = best
    if distance > 4 * SEARCH:
        say(f"{name}_{suffix} placed {distance:.1f} um from its group's centre")
    row_runs = run_index[y]
    row_runs.remove(run)
    runs.remove(run)
    for piece in ([y, run[1], x], [y, x + width, run[2]]):
        if piece[2] > piece[1]:
            row_runs.append(piece)
            runs.append(piece)
    for x0, x1, filler in fillers[y]:
        if x0 < x + width and x1 > x:
            removed.add(filler)
    cells.append((f"{name}_{suffix}", master_name, x, y, rows[y], width))


moved = []
MOST_MOVED = 4


def open_room(points, reserved):
    """Shift up to MOST_MOVED logic cells along their row, together, so that
    the fill runs between them join into one run that holds the widest
    cell, at the place that brings the most of the given cells within the
    distance rule, moving the cells the least. A run opened for another
    register is left whole, and a cell moves once. Return the run and the
    register's place in it."""
    centre = points.mean(0)
    best = None
    for y, row_runs in run_index.items():
        yc = (y + row_height / 2) / dbu
        if numpy.abs(points[:, 1] - yc).min() > DISTANCE:
            continue
        items = [(run[1], run[2], run) for run in row_runs]
        items += [(x0, cell[0], None) for x0, cell in row_cells.get(y, {}).items()]
        items.sort(key=lambda item: item[0])
        for first, (start, _, first_run) in enumerate(items):
            if first_run is None or any(run is first_run for run in reserved):
                continue
            room = 0
            window = []
            for x0, x1, run in items[first:]:
                if window and x0 != window[-1][1]:
                    break
                if run is None:
                    cell = row_cells[y][x0]
                    if not cell[2] or cell[1] in moved_names or \
                            sum(1 for item in window if item[2] is None) == MOST_MOVED:
                        break
                elif any(run is other for other in reserved):
                    break
                else:
                    room += x1 - x0
                window.append((x0, x1, run))
                if room >= widest:
                    break
            if room < widest:
                continue
            end = window[-1][1]
            shifted = [item for item in window if item[2] is None]
            if not shifted:
                continue
            # Pack the cells to the west end of the window or to the east end
            for side in ("west", "east"):
                place = start if side == "west" else end - sum(x1 - x0 for x0, x1, _ in shifted)
                moves = []
                for x0, x1, _ in shifted:
                    moves.append((x0, place))
                    place += x1 - x0
                free_start = place if side == "west" else start
                shift = sum(abs(new_x - x0) for x0, new_x in moves)
                want = free_start + round((centre[0] * dbu - widest / 2 - free_start) / site_width) * site_width
                x = min(max(want, free_start), free_start + room - widest)
                spot = numpy.array([(x + widest / 2) / dbu, yc])
                distance = numpy.abs(points - spot).sum(1)
                key = (-int((distance <= DISTANCE).sum()), distance.max(), shift)
                if best is None or key < best[0]:
                    best = (key, y, window, moves, free_start, room, x)
    if best is None:
        sys.exit("Spare plan: no cell can move to open room for a spare register")
    key, y, window, moves, free_start, room, x = best
    row_runs = run_index[y]
    for _, _, run in window:
        if run is None:
            continue
        row_runs.remove(run)
        runs.remove(run)
        for f0, f1, filler in fillers[y]:
            if f0 < run[2] and f1 > run[1]:
                removed.add(filler)
    run = [y, free_start, free_start + room]
    row_runs.append(run)
    runs.append(run)
    cells = row_cells[y]
    shifted = {x0: cells.pop(x0) for x0, _ in moves}
    for x0, new_x in moves:
        x1, name, movable, orient = shifted[x0]
        cells[new_x] = (new_x + x1 - x0, name, movable, orient)
        moved.append((name, x0, new_x, y, orient, x1 - x0))
        moved_names.add(name)
        say(f"moved {name} by {abs(new_x - x0) / dbu:.2f} um in its row")
    say(f"opened {room / dbu:.2f} um at ({(x + widest / 2) / dbu:.1f}, {(y + row_height / 2) / dbu:.1f}) "
        f"by moving {len(moves)} cells; {-key[0]} of {len(points)} far cells within {DISTANCE:.0f} um, "
        f"the farthest {key[1]:.1f} um")
    return run, x


moved_names = set()


def region(cx, cy):
    history = sorted((m for m in macros if m[4].startswith("u_short_history")), key=lambda m: m[1])
    west = min(m[0] for m in history) - 20
    if cx < west:
        return "channel"
    if cy < history[0][1] - 20:
        return "strip"
    return "column 4"


# Choose the groups and check their coverage, adding groups where needed
index_runs()
uncovered = occupied.copy()
groups = []
for round_number in range(10):
    if round_number:
        candidates = find_candidates()
        say(f"round {round_number + 1}: {candidates.sum()} candidate centres left")
    chosen = choose(uncovered, 1000)
    for column, line in chosen:
        cx = x_origin + (column + 0.5) * BIN
        cy = y_origin + (line + 0.5) * BIN
        name = f"spare_g{len(groups) + 1:02d}"
        cells = place_group(name, cx, cy)
        groups.append((name, cx, cy, cells))
    if round_number and not chosen and uncovered.any():
        # No candidate centre lies near the cells left: open room for a new
        # group's two registers by shifting logic cells in their rows, near
        # the cells that no spare register covers, or else near the cells
        # that other kinds leave uncovered. The group's other cells take
        # the nearest runs that hold them.
        points = logic_xy[far_register if far_register.any() else far_any]
        prefer = {}
        for suffix in ("dff0", "dff1"):
            prefer[suffix] = open_room(points, [run for run, _ in prefer.values()])
        cx = numpy.mean([(x + widest / 2) / dbu for _, x in prefer.values()])
        cy = numpy.mean([(run[0] + row_height / 2) / dbu for run, _ in prefer.values()])
        name = f"spare_g{len(groups) + 1:02d}"
        cells = place_group(name, cx, cy, prefer)
        groups.append((name, cx, cy, cells))
    worst = 0.0
    uncovered = numpy.zeros_like(occupied)
    far_any = numpy.zeros(len(logic_xy), dtype=bool)
    for kind in sorted({master for _, master in MIX}):
        spots = numpy.array([((x + w / 2) / dbu, (y + row_height / 2) / dbu)
                             for _, master, x, y, _, w in placed if master == kind])
        nearest = numpy.full(len(logic_xy), numpy.inf)
        for spot in spots:
            nearest = numpy.minimum(nearest, numpy.abs(logic_xy - spot).sum(1))
        worst = max(worst, nearest.max())
        far = nearest > DISTANCE
        far_any |= far
        uncovered[bins[far, 0], bins[far, 1]] = True
        if db.findMaster(kind).getWidth() == widest:
            far_register = far
    say(f"round {round_number + 1}: {len(groups)} groups, largest distance to a spare kind {worst:.1f} um, "
        f"{uncovered.sum()} bins beyond {DISTANCE:.0f} um")
    if not uncovered.any():
        break
else:
    sys.exit("Spare plan: coverage not reached in 10 rounds")

# Put fill cells back around the spares and the moved cells
# The space to fill is that of the fill cells taken out and the places
# that moved cells left; the spares and the moved cells' new places stay.
taken = {}
for _, _, x, y, _, width in placed:
    taken.setdefault(y, []).append((x, x + width))
freed = {}
for y, cells in fillers.items():
    for x0, x1, name in cells:
        if name in removed:
            freed.setdefault(y, []).append((x0, x1))
for _, old_x, new_x, y, _, width in moved:
    freed.setdefault(y, []).append((old_x, old_x + width))
    taken.setdefault(y, []).append((new_x, new_x + width))
widths = sorted(((db.findMaster(m).getWidth(), m) for m in FILLERS), reverse=True)
refill = []
for y, spans in sorted(freed.items()):
    for x0, x1 in sorted(spans):
        edges = sorted({x0, x1} | {e for span in taken.get(y, []) for e in span if x0 < e < x1})
        for start, end in zip(edges[:-1], edges[1:]):
            if any(s <= start and end <= e for s, e in taken.get(y, [])):
                continue
            x = start
            while x < end:
                width, master = next((w, m) for w, m in widths if w <= end - x)
                refill.append((master, x, y, rows[y]))
                x += width

# Write the plan
plan = os.environ["PLAN"]
cell_count = len(placed)
with open(plan, "w") as out:
    out.write("# Spare cell plan, written by flow/spare_plan.py\n")
    out.write(f"set spare_distance {DISTANCE}\n")
    out.write("set spare_groups {\n")
    for name, cx, cy, cells in groups:
        out.write(f"  {{{name} {{{region(cx, cy)}}} {cx:.1f} {cy:.1f}}}\n")
    out.write("}\nset spare_cells {\n")
    for name, master, x, y, orient, _ in placed:
        out.write(f"  {{{name} {master} {x} {y} {orient}}}\n")
    out.write("}\nset spare_ties {\n")
    for name, *_ in groups:
        for tie, (pin, loads) in TIES.items():
            load_text = " ".join(f"{name}_{cell}/{load_pin}" for cell, load_pin in loads)
            out.write(f"  {{{name}_{tie} {pin} {name}_{tie}_net {{{load_text}}}}}\n")
    out.write("}\nset spare_moved_cells {\n")
    # Brace the names, which hold escaped brackets
    for name, _, new_x, y, orient, _ in moved:
        out.write(f"  {{{{{name}}} {new_x} {y} {orient}}}\n")
    out.write("}\nset spare_removed_fillers {\n")
    for filler in sorted(removed):
        out.write(f"  {filler}\n")
    out.write("}\nset spare_fillers {\n")
    for number, (master, x, y, orient) in enumerate(refill):
        out.write(f"  {{FILLER_spare_{number} {master} {x} {y} {orient}}}\n")
    out.write("}\n")

regions = {}
for name, cx, cy, _ in groups:
    regions[region(cx, cy)] = regions.get(region(cx, cy), 0) + 1
say(f"{len(groups)} groups ({', '.join(f'{k} {v}' for k, v in sorted(regions.items()))}), "
    f"{cell_count} spare and tie cells, {len(moved)} logic cells moved in their rows, "
    f"{len(removed)} fill cells taken out, {len(refill)} put back")
say(f"wrote {plan}")
