# Layer changes between two layouts

import collections
import os
import sys

import odb

JUDGED_FAIL = 3


def say(text):
    print(f"Layer changes: {text}", flush=True)


def via_layers(via):
    return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}


def shapes_of(block):
    """Every routed and special shape of the block by layer, with its net."""
    found = collections.defaultdict(set)
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    key = (name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        for layer in via_layers(via):
                            found[layer].add(key + (via.getName(),))
                    else:
                        found[shape.getTechLayer().getName()].add(key)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                key = (name, "special", sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    for layer in via_layers(via):
                        found[layer].add(key + (via.getName(),))
                else:
                    found[sbox.getTechLayer().getName()].add(key)
    for fill in block.getFills():
        box = odb.Rect()
        fill.getRect(box)
        found[fill.getTechLayer().getName()].add(("fill", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def main():
    base_path = os.environ.get("BASE_ODB")
    new_path = os.environ.get("ODB")
    frozen = os.environ.get("FROZEN", "").split()
    out = os.environ.get("OUT")
    if not base_path or not new_path:
        say("set BASE_ODB and ODB")
        return 1
    for path in (base_path, new_path):
        if not os.path.isfile(path):
            say(f"no database {path}")
            return 1

    layers = {}
    tech_layers = None
    for label, path in (("base", base_path), ("changed", new_path)):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        if tech_layers is None:
            tech_layers = [layer.getName() for layer in db.getTech().getLayers()
                           if layer.getType() in ("ROUTING", "CUT")]
        say(f"read {label} {path}")
        layers[label] = shapes_of(block)

    rows = []
    changed_layers = []
    for layer in tech_layers:
        base = layers["base"].get(layer, set())
        new = layers["changed"].get(layer, set())
        removed = base - new
        added = new - base
        nets = {shape[0] for shape in removed | added}
        rows.append((layer, len(base), len(new), len(removed), len(added), len(nets)))
        if removed or added:
            changed_layers.append(layer)

    say(f"{'layer':<10} {'base shapes':>12} {'changed':>9} {'removed':>8} {'added':>6} {'nets':>5}")
    for layer, base, new, removed, added, nets in rows:
        say(f"{layer:<10} {base:>12} {new:>9} {removed:>8} {added:>6} {nets:>5}")
    if out:
        with open(out, "w") as handle:
            handle.write("layer\tbase_shapes\tchanged_shapes\tremoved\tadded\tnets\n")
            for row in rows:
                handle.write("\t".join(str(item) for item in row) + "\n")

    for layer in tech_layers:
        base = layers["base"].get(layer, set())
        new = layers["changed"].get(layer, set())
        nets = sorted({shape[0] for shape in (base - new) | (new - base)})
        if nets and (layer in frozen or len(nets) <= 5):
            say(f"{layer}: {' '.join(nets)}")
    broken = [layer for layer in frozen if layer in changed_layers]
    unknown = [layer for layer in frozen if layer not in tech_layers]
    if unknown:
        say(f"unknown layers {' '.join(unknown)}")
        return 1
    say(f"{len(changed_layers)} layers changed: {' '.join(changed_layers) or 'none'}")
    if not changed_layers:
        say("FAIL, no layer changed: the two databases are the same layout")
        return JUDGED_FAIL
    if broken:
        say(f"FAIL, frozen layers changed: {' '.join(broken)}")
        return JUDGED_FAIL
    say(f"PASS, {len(changed_layers)} layers changed, none of the {len(frozen)} frozen")
    return 0


sys.exit(main())
