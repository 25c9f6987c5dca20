# Rerouted nets between two layouts

import collections
import os
import statistics
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def encoding(net):
    wire = net.getWire()
    if wire is None:
        return None
    return (tuple(wire.getOpcode(i) for i in range(wire.count())), tuple(wire.getData(i) for i in range(wire.count())))


def inner_clock(net):
    return net.getSigType() == "CLOCK" and all(
        term.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp"))
        for term in net.getITerms() if term.isInputSignal())


# Compare every net's wire encoding
start = load(os.environ["START"])
final = load(os.environ["FINAL"])
print(f"Rerouted: {os.environ['START']} against {os.environ['FINAL']}")
kinds = collections.Counter()
changes = []
for net in final.getNets():
    if net.isSpecial():
        continue
    before = start.findNet(net.getName())
    if before is None:
        kinds["new"] += 1
        continue
    if encoding(before) == encoding(net):
        continue
    kind = "clock, inner" if inner_clock(net) else "clock, to registers" if net.getSigType() == "CLOCK" else "signal"
    kinds[kind] += 1
    old = before.getWire().getLength() if before.getWire() else 0
    new = net.getWire().getLength() if net.getWire() else 0
    changes.append((kind, net.getName(), (new - old) / final.getDbUnitsPerMicron()))
if not kinds:
    sys.exit("Rerouted: no net differs, so the two layouts are the same")
for kind in ("new", "signal", "clock, to registers", "clock, inner"):
    print(f"Rerouted: {kind:20s} {kinds[kind]}")
if changes:
    lengths = [change for _, _, change in changes]
    print(f"Rerouted: existing nets' length change {sum(lengths):+.1f} um in all, "
          f"{min(lengths):+.1f} to {max(lengths):+.1f} um each, mean {statistics.mean(lengths):+.2f} um")
for kind, name, change in sorted(changes, key=lambda entry: -abs(entry[2]))[:10]:
    print(f"Rerouted: {kind:20s} {name} {change:+.1f} um")
