# Shape dump for the ECO picture

# Run: ODB=build/flow/results/ihp-sg13g2/gila_hdr/metal_eco/6_final.odb \
#      NETS=build/flow/logs/ihp-sg13g2/gila_hdr/metal_eco/6_0_metal_eco.log \
#      SPARES="spare_g02_dff1 spare_g17_inv0" MARGIN=20 SHAPES=eco_shapes.txt \
#      openroad -python -no_splash scripts/eco_shapes.py
# scripts/eco_picture.py runs this step itself before it draws.
import os
import re
import sys

import odb

SPARE = re.compile(r"^(spare_g\d+)_")
ROUTE_AGAIN = re.compile(r"^Metal ECO: (\d+) nets to route again: (.*)$", re.M)
MADE = re.compile(r"Metal ECO: made (\S+), driven by ")


def say(text):
    print(f"ECO shapes: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(1)


def read_nets(path):
    """Net names and the new ones among them, from the metal ECO log or a plain list."""
    with open(path) as source:
        text = source.read()
    new = set(MADE.findall(text))
    match = ROUTE_AGAIN.search(text)
    if match:
        # Names with brackets come as Tcl list items in braces
        names = [word.strip("{}") for word in match.group(2).split()]
        if len(names) != int(match.group(1)):
            say(f"the log line announces {match.group(1)} nets but names {len(names)}")
    else:
        names = text.split()
    new.update(os.environ.get("NEW_NETS", "").split())
    return names, new & set(names)


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def box_line(box):
    return " ".join(str(value) for value in corners(box))


def touches(box, window):
    return box.xMax() >= window[0] and box.xMin() <= window[2] and box.yMax() >= window[1] and box.yMin() <= window[3]


# Check the inputs
for name in ("ODB", "NETS", "SPARES", "SHAPES"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
for name in ("ODB", "NETS"):
    if not os.path.isfile(os.environ[name]):
        fail(f"{name} file {os.environ[name]} is missing")
margin = float(os.environ.get("MARGIN", "20"))

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
say(f"read {os.environ['ODB']}")

net_names, new_names = read_nets(os.environ["NETS"])
nets = []
for name in net_names:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the database")
    nets.append(net)
say(f"{len(nets)} rerouted nets, {len(new_names)} of them new")

used = os.environ["SPARES"].split()
spares = []
for name in used:
    inst = block.findInst(name)
    if inst is None or not SPARE.match(name):
        fail(f"spare cell {name} is not in the database")
    spares.append(inst)
groups = {SPARE.match(name).group(1) for name in used}

out = open(os.environ["SHAPES"], "w")
out.write(f"dbu {dbu}\ndie {box_line(block.getDieArea())}\n")

# Frame the used spares and every pin on their signal nets
frame = [corners(inst.getBBox()) for inst in spares]
joined = set()
for inst in spares:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        joined.add(net.getName())
        frame.extend(corners(term.getBBox()) for term in net.getITerms())
window = [min(box[0] for box in frame), min(box[1] for box in frame),
          max(box[2] for box in frame), max(box[3] for box in frame)]
out.write(f"window {window[0]} {window[1]} {window[2]} {window[3]}\n")
say(f"window {window[2] / dbu - window[0] / dbu:.0f} x {window[3] / dbu - window[1] / dbu:.0f} um "
    f"over {len(spares)} spares and {len(joined)} nets")

# Keep shapes out to the larger side of the window, because the picture widens the window to its own aspect
reach = round(margin * dbu) + max(window[2] - window[0], window[3] - window[1])
clip = (window[0] - reach, window[1] - reach, window[2] + reach, window[3] + reach)

# Write macros, logic cells and the spare groups
cells = 0
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    box = inst.getBBox()
    match = SPARE.match(name)
    if master.isBlock():
        out.write(f"macro {name} {box_line(box)}\n")
    elif match and match.group(1) in groups:
        state = "used" if name in used else "unused"
        out.write(f"spare {name} {state} {box_line(box)}\n")
    elif not master.getName().startswith("sg13g2_fill") and touches(box, clip):
        out.write(f"cell {name} {box_line(box)}\n")
        cells += 1
say(f"{cells} logic cells near the patch")

# Write the pins of the rerouted nets
for net in nets:
    for iterm in net.getITerms():
        out.write(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} {box_line(iterm.getBBox())}\n")

# Write the wires, vias by layer, and other routing near the patch
rerouted = {net.getName() for net in nets}
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
counts = {"new": 0, "rerouted": 0, "other": 0}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    name = net.getName()
    kind = "new" if name in new_names else "rerouted" if name in rerouted else "other"
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if kind == "other":
                if not shape.isVia() and touches(shape, clip):
                    out.write(f"wire other {shape.getTechLayer().getName()} {box_line(shape)} {name}\n")
                    counts[kind] += 1
                continue
            if not shape.isVia():
                out.write(f"wire {kind} {shape.getTechLayer().getName()} {box_line(shape)} {name}\n")
                counts[kind] += 1
                continue

            # Place the via's own boxes at the path point, because the shape is only its outline
            via = shape.getTechVia() or shape.getVia()
            x, y = path_shape.point.x(), path_shape.point.y()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                record = "via" if layer.getType() == "CUT" else "wire"
                out.write(f"{record} {kind} {layer.getName()} {box.xMin() + x} {box.yMin() + y} "
                          f"{box.xMax() + x} {box.yMax() + y} {name}\n")
                counts[kind] += 1
out.close()
say(f"{counts['rerouted']} rerouted, {counts['new']} new and {counts['other']} other shapes")
say(f"wrote {os.environ['SHAPES']}")
